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

![Routed block: macros and cells](runs/img/037-final-cells.png)

The finished block of run 037 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west.

**SIGNOFF PASS, and the block is not signed off while `signoff/pending`
lists three rows.** Run 038 (`runs/038-bench-faults.rst`), a `make
signoff` from a clean checkout, lays out the current RTL, constraints and
flow, runs the current bench, and reads SIGNOFF PASS (27 checks): setup
+16.0 ps at SS (inside the search), hold +10.9 ps at FF, port skew 37.7 ps
against 58.8 ps, worst slew 277.3 ps against 320 ps and no DRC violation.
The project's own checks give 64 passed and 0 failed, with the pending rows
failing as listed under Open items below, and the stage margins met.

* **Run of record: run 038**, `make signoff` of commit `bea1434` from a
  clean checkout, with nothing carried over. Its RTL, constraints and flow
  are those of run 037 (`runs/037-clean-checkout.rst`), and every stage
  and sign-off figure equals run 037's, so the tables below cite run 037
  for the layout; the bench of run 038 adds a core reset with every stage
  full and a check that each AXI4-Lite response answers a request.
* **Release 1.0** is commit `1d91e8a` (tag `v1.0`); its `make signoff`
  from a clean checkout is run 016 (SIGNOFF FAIL, 23 checks passing, the
  one failed item its stale pending row of setup).
* The RTL has changed three times since the freeze. The search ranks
  forward passes on the cost of the samples they have decided (forward
  ranking), so clean bursts with equal taps decode without error; a failing
  model check and design review row 15 are its reason. Three placement
  paths of that RTL were fixed (registered read selects in the search, a
  registered carry in the `CLIPPED` counter, and a reset gate of their own
  for the stream ready outputs), and the search's decode enable was named
  and given an assertion, with no logic change. The RTL passes the bench,
  coverage and the mutant bars.
* The forward ranking has 29% more cells, and in the outline of the freeze
  it starts at 63.9% utilisation against the specification's 52%. The limits
  hold the die at the freeze's outline, so the conflict is listed in
  `signoff/pending` (`utilisation`). Timing closes in that die.

## Targets

Physical and sign-off figures are from run 037 (`runs/037-clean-checkout.rst`),
the layout of the current RTL, constraints and flow, which run 038 repeated
figure for figure; the recorded figures are in `runs/signoff.csv`. Function
figures are from run 038's bench, coverage, mutant and model checks, with
the current bench.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | met: WNS +16.0 ps (sign-off, extracted, `u_search.head_state[60]` to `u_search.parent_deferred[104]`; +63.2 ps at the outputs); TT +123.4 ps, FF +165.2 ps | run 037 |
| hold, every mode and corner | met | met: +10.9 ps at FF, +16.7 ps at TT, +27.6 ps at SS, both modes, with the macros' checks derated by 10% | run 037 |
| scan shift, mode `shift` | 10 ns met | met: setup +3.07 ns at SS | run 037 |
| slew | at most 320 ps | met: 277.3 ps at SS, 263.4 ps at TT, 261.6 ps at FF | run 037 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 038 |
| function | bench bit-exact against the model; clean bursts at the input level of the model checks or above decode without error, while weaker bursts lose precision in the scaled matched filter; BER within 1 dB of a joint Viterbi detector | bench 16 of 16 items; coverage 100% of lines and branches; every model check passes: equal taps 232 of 232, 120 noise-free random bursts without a wrong sign, 0.10 dB from Viterbi at a BER of 1e-2 (decaying), 0.38 dB (equal taps) | sign-off bench and coverage, `model/check_model.py`, run 038 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 038 |
| size | about 50,000 placed instances, at most 100,000 | not met: 115,327 placed instances finished (the JMD plan, section Size, estimates 110,000 ± 5,500 for the forward-ranking RTL) | `scripts/placement_figures.tcl`, run 037 |
| SLVT share | at most 35% of instances | 12.9% | `scripts/placement_figures.tcl`, run 037 |
| static IR | within 2% per rail | VSS 0.91% (6.36 mV), VDD 0.47% (3.32 mV) at 80.62 mW, fed at the bump-pad points of the grid | sign-off, run 037 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.9% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 037 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; every scan flop on `scan_en` through buffers; shift simulation passes | `flow/check_floorplan.tcl`, `scripts/scan_shift.py`, run 037 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 037 |
| clocks | sign-off's clock checks | met: port skew 37.7 ps at SS, 32.0 ps at TT, 28.7 ps at FF against 58.8 ps; clock pin slew 25.2 ps at TT | sign-off, run 037 |
| M2 to M7 RC fit | within 5% of extraction | met: C within 1.8% on every layer, R within 0.1%, with the fit of run 017 | `scripts/rc_fit.py`, run 037 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 70.6% of 8,723 nets within 10% | `scripts/groute_cap.py`, run 037 |
| stage margins | 0 to 30 ps pessimistic | met: sign-off +22.7, +9.0 and +3.5 ps above the placement, tree and global-route predictions | `scripts/stage_margins.py`, run 037 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passing; own checks 64 passed, 0 failed, with the three pending rows | runs 037 and 038 |

### Open items

Each row of `signoff/pending`, with its best figure and its cause (the full
text is in that file):

| row | best figure | cause |
| --- | --- | --- |
| `utilisation` | 63.9% at the floorplan against 52 ± 1 | the limits hold the freeze's die, and the forward ranking adds 29% to the cells; 52% would need a die of about 43,829 um2 |
| `placed_instances` | 115,327 placed instances finished in run 037 against at most 100,000 (110,262 in run 029) | synthesis gives 92,618 cells; the layout adds scan, the clock tree, repair buffers and hold cells, and the forward ranking added 29% to the cells |
| `groute_cap` | 70.6% of nets within 10% in run 037 against 90% (72.6% in run 023) | the neighbours on the next tracks, which only detailed route places (with them known, 96.4% on run 026's nets; from the guides at best 77.4%); three attempts, the third judged on run 026 and not put in the flow |

Weaknesses found and not yet fixed:

* A `make signoff` of one commit is not always repeated exactly. Runs have
  reached global route with tree databases that differ in content at
  equal figures and then parted there, so a stage margin derived from one
  run holds only for runs that repeat it. The placement stage's
  `optimize_mirroring` leaves one to three cells in another orientation
  from run to run on identical inputs, with address-space randomisation
  on or off (`runs/028-new-machine.rst`); splitting the stage before that
  step is the fix, not yet run through `make signoff`. In run 037 one
  placed cell stood mirrored against run 034, and every later figure and
  the finished cells came out equal.
* Macro clearing (`flow/lib/macro_clear.tcl`) picks each cell's side of a
  macro by wire length alone, with its neighbours where they stand, and
  never by timing. A large group lands on one edge, where the detailed
  placer spreads it (by at most 4.1 um at placement in run 037).
* Global route's prediction lies 3.5 ps inside the lower edge of the
  stage-margin band in run 037, so a run whose ECO stages recover more
  setup can leave the band there.
* The ECO stage's last reroute moved hold from +10.9 ps on the guides to
  -8.3 ps on its extraction in run 037, and the setup ECO stage took that
  back with three hold buffers at the cost of another full detailed route.
* The ECO stage's second hold round at its raised margin of 17 ps adds most
  of the stage's hold cells, which puts the finished count above the size
  estimate's range.
* The ECO stage's repairs before its global route read new nets on a
  straight-wire estimate, and only the guides' rounds after it see a
  detour.
* Global route's hold repair puts hold cells on `scan_en`'s tree, and the
  ECO stage takes them out again.
* The setup ECO stage routes every net again, since routing only the
  changed cells' nets stopped on scan-enable pins of untouched flops
  without an access point (DRT-1231). Each of its rounds costs a whole
  detailed route and can move other paths.
* `flow/lib/setup_eco.tcl` repeats the ECO stage's legalisation of changed
  cells and the threshold-voltage stage's slack readings, since sharing
  them would change those stages' inputs and rerun them.

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute eco vt setup final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup and followed by a slew pass, then a global route of the changed nets, a reading of them on their new guides with up to two more repair rounds there, and every net routed again along the guides |
| `make vt` | the threshold-voltage stage on the ECO stage's routed database: cells swapped between the R, L and SL flavours of one layout, with no cell moved and no wire changed, read on the ECO stage's extraction: a net with a pin over 300 ps gets its driver one flavour faster, logic on paths under 5 ps of setup one flavour faster, and logic with 30 ps of setup to spare on paths under 2 ps of hold one flavour slower |
| `make setup` | the setup ECO stage on the routed database after the threshold-voltage stage: each endpoint under 2 ps of setup on the extraction gets setup repair aimed at 20 ps, and each endpoint under 2 ps of hold (test pins free) hold repair aimed at 10 ps, with every net that the repairs do not change read on its extraction; only the new and resized cells are legalised, every net is routed again along its guides, and the stage ends on its own extraction, in up to two rounds; with no endpoint under 2 ps the database passes unchanged |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; 3 h 07 min in run 037: synthesis to the end of the ECO stage 1 h 52 min, the threshold-voltage stage 4 min, the setup ECO stage 36 min, and the finished stage, views, IR, sign-off and own checks 35 min; 4 h 53 min in run 038, on another machine |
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
