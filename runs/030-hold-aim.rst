Run 030: hold aim of 15 ps in the ECO stage
===========================================

``make signoff`` of commit ``992aca6``, restarted from the ECO stage in a
copy of run 029's build folder, since only ``flow/lib/eco.tcl`` changed. A
far group of loads may now hold every load of a net, and the hold repair
aims at 15 ps instead of 6 ps on every endpoint.

``net34012`` got its midway buffer (BUFx10 to 8 loads 99.3 um away), and
no net read over 320 ps on the estimate after the repairs. The hold rounds
on the extraction went to a margin of 20 ps::

    hold round 2 (on the extraction): margin 20 ps, setup WNS -77.1 ps, hold WNS 14.0 ps, 3 hold cells below 5 ps of setup slack
    hold round 3 (on the extraction): margin 20 ps, setup WNS 9.2 ps, hold WNS 11.5 ps, 0 hold cells below 5 ps of setup slack
    after global route: setup WNS -78.8 ps, hold WNS 11.5 ps
    guides round 1: setup WNS -78.8 ps, hold WNS 11.5 ps, 27 nets with a pin over 270.0 ps

The guides' first round repaired 23 nets for slew and left two hold
buffers (HB4xp67 with several loads, 445.7 and 488.2 ps), which the stage
never resizes. Its hold repair then went on to +15.1 ps at margins of 16
and 19 ps, and the incremental global route stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage stopped after 47 min, and nothing after it ran.

Run 031 keeps the far-group rule, aims at 6 ps again on every endpoint, and
gives the RAM inputs alone 10 ps more, as hold uncertainty on the macros'
clock pins in the ECO stage's session. A hold buffer's farthest group of
loads also gets a midway buffer.
