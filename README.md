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

![Routed block: macros and cells](runs/img/033-final-cells.png)

The finished block of run 033 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west.

**SIGNOFF PASS, and the block is not signed off while `signoff/pending`
lists four rows.** Run 033 (`runs/033-setup-eco-saved.rst`) lays out the
current RTL, constraints and flow and reads SIGNOFF PASS (27 checks); the
open rows of `signoff/pending`, listed under Open items below, are the
starting utilisation, the placed-instance count, global route's
capacitance and the stage margins.

* **Run of record: run 033**, `make signoff` of commit `1ca732f` in a clone
  that held the build folder of runs 029 and 031. Its stages 1 to 8 are run
  029's `make signoff` of `5bd7505` from a clean checkout, and its ECO and
  threshold-voltage stages run 031's restart with `a7fd7b3`; no input of
  those stages has changed since, so make ran the setup ECO stage
  (`make setup`) and everything after it. A `make signoff` of `1ca732f`
  from a clean checkout has not been run: it gives run 033's layout only
  if its stages repeat runs 029 and 031. SIGNOFF PASS: setup +23.5 ps at SS
  (at the output `m_axis_llr_tvalid`; +23.6 ps inside the block), hold
  +9.2 ps at FF, port skew 51.5 ps against 58.8 ps, worst slew 291.2 ps
  against 320 ps, 0 DRC violations. Own checks 64 passed, 0 failed, with
  the four pending rows failing as listed.
* Runs 029 to 032 (`runs/029-length-count.rst` to `runs/032-setup-eco.rst`)
  led to it; their records give what each changed and read.
* **Release 1.0** is commit `1d91e8a` (tag `v1.0`); its `make signoff`
  from a clean checkout is run 016 (SIGNOFF FAIL, 23 checks passing, the
  one failed item its stale pending row of setup).
* **Run 028** (`runs/028-new-machine.rst`), `make signoff` of commit
  `8912135` from a clean checkout on a new machine (3 h 47 min), is the
  last SIGNOFF PASS before the length-error count, the macros' derated
  checks and the placed-instance ceiling.
  It repeats run 027 (`runs/027-margin-run.rst`, `make signoff` of
  `f0b8f10`, whose flow files are the same, 5 h 13 min) figure for figure,
  and the recorded figures and pictures byte for byte. SIGNOFF PASS:
  setup +22.9 ps at SS, hold +6.4 ps at FF, port skew 57.0 ps against
  58.8 ps, worst slew 291.1 ps against 320 ps, 0 DRC violations. Own checks
  64 passed, 0 failed (`utilisation` and `groute_cap` as listed); the stage
  margins hold (+11.6, +12.0 and +25.6 ps above the predictions). Every
  stage figure, the recorded figures and the finished-cells picture equal
  run 026's too.
* **Run 026** (`runs/026-vt-stage.rst`), the first SIGNOFF PASS, was a
  clean checkout of `e81d1b9` restarted from its ECO stage with `135f9fc`
  and finished with `42c4684` in one folder; its global-route margin of
  -61 ps missed (+35.6 ps), and the margin was derived again from runs 022
  and 026 (-71 ps, `f0b8f10`) for run 027 to confirm.
* **Run 024** (`runs/024-guides-reading.rst`), `make signoff` of commit
  `a6eb8a8` from a clean checkout, met setup (+27.7 ps) and hold and
  confirmed the stage margins, and missed slew on one net by 1.3 ps; run
  025 restarted the ECO stage of `fd0273d` on its databases and met that
  net, with another at 349.1 ps after the reroute. The threshold-voltage
  stage (`make vt`) of run 026 takes such nets.
* A `make signoff` of one commit is not always repeated exactly: runs 017
  and 018 of one flow parted at global route, the placement databases of runs 019 and 022 differ in content with equal figures, and
  run 026 parted from runs 022 and 024 at global route. On one input the
  global-route stage repeats (three repeats of run 026's, with
  address-space randomisation on and off), and runs 026 to 028 repeat
  each other to the figure, run 028 on another machine. A run's pending
  list is written from its own outcome.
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
  it starts at 63.9% utilisation against the specification's 52%. The limits
  hold the die at the freeze's outline, so the conflict is listed in
  `signoff/pending` (`utilisation`). In that die, timing closes: runs 016,
  019, 020 and 022 meet setup at sign-off.

## Targets

Physical and sign-off figures are from run 033 (`runs/033-setup-eco-saved.rst`),
the layout of the current RTL, constraints and flow; its recorded figures are
in `runs/signoff.csv`. Function figures are from the same run's bench,
coverage, mutant and model checks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | met: WNS +23.5 ps (sign-off, extracted, at the output `m_axis_llr_tvalid`; +23.6 ps inside the block); TT +87.8 ps, FF +124.1 ps | run 033 |
| hold, every mode and corner | met | met: +9.2 ps at FF, +16.5 ps at TT, +27.5 ps at SS, both modes, with the macros' checks derated by 10% | run 033 |
| scan shift, mode `shift` | 10 ns met | met: setup +3.07 ns at SS | run 033 |
| slew | at most 320 ps | met: 291.2 ps at SS, 276.4 ps at TT, 276.8 ps at FF | run 033 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 033 |
| function | bench bit-exact against the model; clean bursts at the input level of the model checks or above decode without error, while weaker bursts lose precision in the scaled matched filter; BER within 1 dB of a joint Viterbi detector | bench 16 of 16 items; coverage 100% of lines and branches; every model check passes: equal taps 232 of 232, 120 noise-free random bursts without a wrong sign, 0.10 dB from Viterbi at a BER of 1e-2 (decaying), 0.38 dB (equal taps) | sign-off bench and coverage, `model/check_model.py`, run 033 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 033 |
| size | about 50,000 placed instances, at most 100,000 | not met: 113,525 placed instances finished (the JMD plan, section Size, estimates 110,000 ± 5,500 for the forward-ranking RTL) | `scripts/placement_figures.tcl`, run 033 |
| SLVT share | at most 35% of instances | 13.1% | `scripts/placement_figures.tcl`, run 033 |
| static IR | within 2% per rail | VSS 0.91% (6.36 mV), VDD 0.48% (3.35 mV) at 80.58 mW, fed at the bump-pad points of the grid | sign-off, run 033 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.9% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 033 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; every scan flop on `scan_en` through buffers; shift simulation passes | `flow/check_floorplan.tcl`, `scripts/scan_shift.py`, run 033 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 033 |
| clocks | sign-off's clock checks | met: port skew 51.5 ps at SS, 44.2 ps at TT, 39.7 ps at FF against 58.8 ps; clock pin slew 26.2 ps at TT | sign-off, run 033 |
| M2 to M7 RC fit | within 5% of extraction | met: C within 1.5% on every layer, R within 0.1%, with the fit of run 017 | `scripts/rc_fit.py`, run 033 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 71.3% of 8,800 nets within 10% | `scripts/groute_cap.py`, run 033 |
| stage margins | 0 to 30 ps pessimistic | not met: sign-off +161.1, -2.4 and +121.1 ps above the placement, tree and global-route predictions (met in runs 027 and 028) | `scripts/stage_margins.py`, run 033 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passing; own checks 64 passed, 0 failed, with the four pending rows | run 033 |

### Open items

Each row of `signoff/pending`, with its best figure and its cause (the full
text is in that file):

| row | best figure | cause |
| --- | --- | --- |
| `utilisation` | 63.9% at the floorplan against 52 ± 1 (runs 017 to 033) | the limits hold the freeze's die, and the forward ranking adds 29% to the cells; 52% would need a die of about 43,829 um2 |
| `placed_instances` | 113,525 placed instances finished in run 033 against at most 100,000 (110,262 in run 029, 115,788 in run 028) | synthesis gives 92,618 cells; the layout adds scan, the clock tree, repair buffers and hold cells, and the forward ranking added 29% to the cells |
| `stage_margins` | run 033's stages lay +161.1, -2.4 and +121.1 ps from their predictions against 0 to 30 ps (met in runs 027 and 028) | the margins of runs 022 and 026 do not hold for the layout of runs 029 to 033; its placement reading comes from legalisation across the east matched-filter RAM, which the tree stage takes back |
| `groute_cap` | 72.6% of nets within 10% against 90% (run 023; 71.3% in runs 026 to 033) | the neighbours on the next tracks, which only detailed route places (with them known, 96.4% on run 026's nets; from the guides at best 77.4%); three attempts, the third judged on run 026 and not put in the flow |

Port skew, open in runs 017 to 020, is met in runs 022 to 033 (the tree
built without the builder's obstruction handling); hold, missed by 0.9 ps in run 022 and by
3.9 ps at FF in run 029 with the macros' checks derated, is met in run 031
and later (10 ps more hold uncertainty at the RAM clock pins in the ECO
stage); setup, missed at SS by 4.5 ps in run 031 after the ECO stage's
reroute, is met in runs 032 and 033 (the setup ECO stage); slew, missed on
one net in runs 022 to 025 and 029, is met in runs 026 to 028 and 031 to 033
(the threshold-voltage stage, and the far-group slew buffer); the RC fit of
run 017 holds on every layer in runs 019 to 033.

Weaknesses found and not yet fixed: runs of one commit have reached global
route with tree databases that differ in content at equal figures (-49.5 ps
in runs 022 and 024, -73.7 ps in runs 026 to 028), so a stage margin derived from
one run holds only for runs that repeat it; the placement stage's
`optimize_mirroring` leaves one to three of the same three cells in another
orientation from run to run on identical inputs, with address-space
randomisation on or off, while run on the saved legalised database in a
session of its own it gave equal orientations three times out of three
(`runs/027-margin-run.rst`, `runs/028-new-machine.rst`); splitting the
stage there is the fix, not yet run through `make signoff`; the ECO
stage's second hold round at its raised margin of 17 ps added most of the
stage's 6,143 hold cells in runs 026 to 028 (+2.3% area, against +0.3% for the
first round) to take hold on the reading from +1.9 to +12.9 ps, where
sign-off read +6.4 ps, which puts the finished count 288 above the size
estimate's range; a hold buffer that drives several loads is left to
the threshold-voltage stage when its net reads over the slew aim
(`net40956`, 388.8 ps on the guides in run 026), and since `a7fd7b3` its
farthest group of loads gets a midway buffer; the ECO stage's detailed
route held one M6 short from its 5th to its 25th iteration in run 026
(1 h 12 min); a net whose loads lie in one group far from the driver
kept only its driver one size up until `992aca6` (`net34012`, 419.0 ps in
run 029), and gets a midway buffer since; the repairs
before the stage's global route still read new nets on a straight-wire
estimate, and only the guides' rounds after it see a detour; global route's
hold repair still puts hold cells on `scan_en`'s tree (the ECO stage takes
them out); and the tree's worst launching branch at global route still
crosses the matched-filter RAM (-49.5 ps there in runs 022 and 024); the
setup ECO stage routes every net again, since routing only the changed
cells' nets stopped on scan enable pins of untouched flops without an
access point (DRT-1231), so each of its rounds costs a whole detailed route
(22 to 26 min in runs 032 and 033) and can move other paths; and
`flow/lib/setup_eco.tcl` repeats the ECO stage's legalisation of changed
cells and the threshold-voltage stage's slack readings, since sharing them
would change those stages' inputs and rerun them.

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
| `make setup` | the setup ECO stage on the routed database after the threshold-voltage stage: each endpoint under 2 ps of setup on the extraction gets setup repair aimed at 20 ps, with every net that the repair does not change read on its extraction; only the new and resized cells are legalised, every net is routed again along its guides, and the stage ends on its own extraction, in up to two rounds; with no endpoint under 2 ps the database passes unchanged |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it took 3 h 47 min in run 028 (synthesis to detailed route 1 h 11 min, the ECO stage 1 h 40 min) and 5 h 13 min in run 027 on the machine before; the setup ECO stage, added since, took 38 min in run 033 |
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
