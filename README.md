# JMD: joint M-algorithm uplink detector

JMD detects GSM/VAMOS uplink bursts for the SoC's baseband. Two GMSK users
share one timeslot and arrive on two antennas; for each burst the block
matched-filters 152 samples with the 20 channel taps of its tap record, runs
a joint M-algorithm search over the 4-ary symbol pairs outward from the
midamble and back from the tails, and sends 8-bit max-log soft bits for both
users to the channel decoder. It is a flat ASAP7 block with a 850 MHz core
clock, a 425 MHz AXI4-Lite register port and eight fakeram macros, and it is
the first block of the program on ASAP7, so its flow is the one that later
blocks start from.

![Routed block: macros and cells](runs/img/016-final-cells.png)

The finished block of run 016 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west. Its RTL is the current one but for the decode assertion of `685e802`, which changes no logic.

**Release 1.0** is commit `1d91e8a` (tag `v1.0`). Its `make signoff` from
a clean checkout is run 016, and every figure in the targets table below is
that run's. The block is **not signed off**.

* Run 016 built commit `1d91e8a` with `make signoff` from a clean checkout
  and ran the sign-off command and the project's own checks on it. Setup
  and hold are met at every corner in both modes (setup +6.6 ps at SS in
  mode `func`, hold +2.8 ps at FF). The verdict is SIGNOFF FAIL with 23
  checks passing: the one failed item is the pending row of setup, which
  the commit still held although setup now passes. Open, each listed in
  the commit's pending list: 14 data pins over the slew limit at SS (8 at
  TT and FF); 13 clock pins over the clock slew limit at TT, on clock-gate
  clones whose flops fall in two clusters; 5 port registers over the port
  skew limit at SS by up to 0.3 ps; 4 M1 spacing markers that the router
  did not see; and the starting utilisation. Hold, the gate-level
  simulation, equivalence, the RTL comparison, IR drop, DRC, LVS, the
  constraints and exceptions checks and the views pass, and the 64 own
  checks pass with their listed misses.
* After the release, commit `685e802` cuts clock-gate clone groups that
  spread wider plus higher than 20 um, moves late port registers onto their
  leaf, and gives the search's decoded registers a multicycle path to the
  issue bank with an RTL assertion. Its run 017 passes clock slew (26.3 ps
  worst at TT) and the late side of the port skew and has no M1 marker, but
  misses setup by 15.7 ps after the ECO stage's reroute, has 17 slew pins at
  SS, and fails the port skew on the early side (60.5 ps). Its verdict is
  SIGNOFF FAIL, on the stale rows of clock slew and M1 spacing beside the
  listed misses. `signoff/pending` now describes run 017, the current flow.

* After run 008 the RTL changed three times. The search now ranks forward
  passes on the cost of the samples they have decided (forward ranking), so
  clean bursts with equal taps decode without error; a failing model check
  and design review row 15 are its reason. Then three placement paths of
  that RTL were fixed (registered read selects in the search, a registered
  carry in the `CLIPPED` counter, and a reset gate of their own for the
  stream ready outputs), and last the search's decode enable was named and
  given an assertion, with no logic change. The RTL passes the bench,
  coverage and the mutant bars.
* The forward ranking has 29% more cells, and in the outline of the freeze
  it starts at 63.7% utilisation against the specification's 52%. The limits
  hold the die at the freeze's outline, so the conflict is listed in
  `signoff/pending` (`utilisation`). In that die, timing closes: run 016
  meets setup and hold.

## Targets

Physical and sign-off figures are from run 016 (`runs/016-clean-checkout.rst`,
`make signoff` of commit `1d91e8a` from a clean checkout), whose recorded
figures are in `runs/signoff.csv`. Function figures are from the same run's
bench, coverage and mutant checks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | met: WNS +6.6 ps (sign-off, extracted); TT +122.8 ps, FF +168.4 ps | run 016 |
| hold, every mode and corner | met | met: +2.8 ps at FF, +8.7 ps at TT, +20.2 ps at SS, both modes | run 016 |
| scan shift, mode `shift` | 10 ns met | met: setup +3.05 ns at SS | run 016 |
| slew | at most 320 ps | not met: 14 pins over at SS (431.1 ps worst, on a net that global route detours), 8 at TT and FF | run 016 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 016 |
| function | bench bit-exact against the model; clean bursts decode without error; BER within 1 dB of a joint Viterbi detector | bench 16 of 16 items; coverage 100% of 1,289 lines and 542 branches; every model check passes: equal taps 232 of 232, 120 noise-free random bursts without a wrong sign, 0.10 dB from Viterbi at a BER of 1e-2 | sign-off bench and coverage, `model/check_model.py`, run 016 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 016 |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 110,938 placed instances finished | `scripts/placement_figures.tcl`, run 016 |
| SLVT share | at most 35% of instances | 14.3% | `scripts/placement_figures.tcl`, run 016 |
| static IR | within 2% per rail | VSS 0.91% (6.39 mV), VDD 0.50% (3.47 mV) at 80.4 mW, fed at the bump-pad points of the grid | sign-off, run 016 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.7% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 016 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 016 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 016 |
| clocks | sign-off's clock checks | not met: port skew 59.1 ps at SS against 58.8 ps (5 registers), clock pin slew 149.8 ps at TT against 60 ps (13 pins); skew 128.9 ps, latency 349.9 ps | sign-off, run 016 |
| M2 to M7 RC fit | within 5% of extraction | met: C within 2.6% (M7), R within 0.1%, with the fit of run 015 | `scripts/rc_fit.py`, run 016 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 72.4% of 8,573 nets within 10% | `scripts/groute_cap.py`, run 016 |
| stage margins | 0 to 30 ps pessimistic | tree +1.7 and global route +5.4 ps met; placement +30.5 ps (not met) | `scripts/stage_margins.py`, run 016 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack failed on its stale pending row only; electrical, clocks and routing open (listed) | run 016 |

### Open items

Each row of `signoff/pending`, with its best figure and its cause (runs 016
and 017; the full text is in that file):

| row | best figure | cause |
| --- | --- | --- |
| `jmd:slack:setup/func/SS` | met, +6.6 ps (run 016); -15.7 ps in run 017 | run 017's ECO reroute lost 26.3 ps on `issue_deferred` to `base[18]`, which its repair round did not see |
| `jmd:electrical:slew/{func,shift}/{SS,TT,FF}` | 14 pins at SS, 431.1 ps worst (run 016) | nets that global route detours (288 um of guides for 74 um between the pins); `repair_design` judges a net by the span of its pins and leaves them |
| `jmd:clocks:port_skew/func/SS/core_clk` | 59.1 ps against 58.8 ps, late side (run 016); 60.5 ps, early side (run 017) | late: ungated registers below delay buffers (fixed in `685e802`); early: the tree stage's useful-skew step puts the east output registers a cell ahead |
| `utilisation` | 63.7% at the floorplan against 52 ± 1 (run 016) | the limits hold the freeze's die, and the forward ranking adds 29% to the cells; 52% would need a die of about 43,829 um2 |
| `groute_cap` | 72.4% of nets within 10% against 90% (run 016) | the neighbours on the next tracks, which only detailed route places; two attempts |
| `rc_fit` | every layer within 2.6% (run 016); M7 -5.5% in run 017 | M7 carries little wire (21,511 to 27,265 um), so its capacitance per um moves from run to run |
| `stage_margins` | tree +1.7 and global route +5.4 ps met, placement +30.5 ps (run 016) | sign-off moved 22.3 ps between runs 016 and 017 with the tree's reading unchanged: the margins do not yet predict the ECO stage's reroute |

Clock pin slew at TT and M1 spacing were open in run 016 and pass in run
017, so their rows are gone.

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup, then every net routed again along the kept global-route guides |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about two hours (run 016: 1 h 55 min) |
| `make ir-floorplan` | static IR at the floorplan with the bump model of the integration notes |
| `python3 model/gen_cases.py` | writes the test vectors in `tests/cases/` |
| `python3 model/check_model.py` | checks the reference model against the mathematics |

The project's own checks, which `make signoff` runs through
`scripts/own_checks.py`: `flow/check_floorplan.tcl` (floorplan, pins,
macros, layers, chains), `scripts/scan_shift.py` (shift through every chain
in Icarus), `scripts/reset_sim.py` (four-state reset simulation),
`scripts/placement_figures.tcl` (placed instances, utilisation, SLVT share),
`scripts/rc_fit.py` (M2 to M7 RC against sign-off extraction),
`scripts/groute_cap.py` (global-route against extracted capacitance),
`scripts/stage_margins.py` (stage setup margins) and
`scripts/power_sources.py --check` (the bump-pad feed points in the sign-off
configuration match the floorplan's grid; the script also writes them). A failure passes only where
`signoff/pending` lists its key. `scripts/groute_split.py` splits the
global-route capacitance error into its length, capacitance per um and
fan-out terms, and `scripts/density_fit.py` fits the global-route stage's
capacitance per um and gcell use (`flow/jmd/groute_density.tsv`) to a routed
run's extraction. `scripts/groute_check.tcl` routes a placed database
globally with the block's adjustments and reports its congestion and the
setup before and after, for judging a placement. The tree stage writes the port registers' insertion and
skew (`scripts/port_clock_skew.tcl`) and each clock gate's spread to its
reports, `scripts/clock_pin_slew.tcl` lists the register clock pins with the
largest transition at one corner with their net's driver, loads and span
(`CLOCK_DB`, `CLOCK_SPEF`, `CLOCK_CORNER`; it exits 1 on a missing database),
and `scripts/stage_paths.tcl` and `stage_paths.py` read a stage's
paths and split the change between two readings into clock, cell and wire
delay.

The RTL is frozen as of commit `78c5223`: the full pass asked for no RTL
change (the two port and scan findings were fixed in the floorplan and the
chain order). An RTL change after the freeze, with a failing test or a
design review finding as its reason, is rebuilt through the whole flow and
recorded in the plan; it is not an ECO. Forward ranking in the matched
filter and the search, and the fixes of three of its placement paths, are
two such changes; the third names the search's decode enable and adds an
assertion for the multicycle path from the decoded registers to the issue
bank, and changes no logic (JMD plan, section RTL freeze). At the freeze the 52% starting
utilisation gives a die of 237.60 x 151.20 um (35,925 um2) and a core of
233.28 x 146.88 um (run 006), and the die stays at that outline.

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/jmd.toml`; only its SIGNOFF PASS counts as
signed off), Yosys with its built-in `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13 (version 12 leaves the kit's flop models unknown in the gate-level simulations), KLayout, and ORFS with its asap7 platform in `$FLOW_HOME`,
which the flow reads in place. Python needs numpy. `.ci/run` installs what
it can and runs `make ci`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the models of the three macros |
| `model/` | the bit-exact reference model, its checks and the vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by mode: `jmd_func.sdc`, `jmd_shift.sdc` and the flow's `jmd_flow.sdc` |
| `flow/` | the Tcl flow library (`lib/`) and the block's own files (`jmd/`) |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface, the design review, the integration notes, the model and the mutant survivors |
| `runs/` | the table of runs and a record of each run that decided something |
