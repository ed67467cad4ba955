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

![Routed block: macros and cells](runs/img/023-final-cells.png)

The finished block of run 023 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west.

**The block is not signed off.** No run has reached SIGNOFF PASS. The run
of record misses setup at SS by 24.3 ps and slew at SS on one net, both
from the ECO stage; the starting utilisation, global route's capacitance
estimate and the stage margins miss the project's own bars. Each is a row
of `signoff/pending` with its best figure and cause (Open items, below).

* **Release 1.0** is commit `1d91e8a` (tag `v1.0`); its `make signoff`
  from a clean checkout is run 016 (SIGNOFF FAIL, 23 checks passing, the
  one failed item its stale pending row of setup).
* **Port skew is met.** The tree stage builds the clock tree without the
  tree builder's obstruction handling, which had put 30 tree buffers 64 to
  124 um from their loads at the RAMs' edges (runs 021 and 022). Run 022,
  `make signoff` of commit `cc79760` from a clean checkout, met port skew at
  every corner (43.3 ps at SS against 58.8 ps) and setup (+26.4 ps at SS),
  and failed on hold (-0.9 ps at FF on one RAM input) and slew (two nets,
  339.5 ps worst).
* **Run of record: run 023** (`runs/023-eco-restart.rst`), the figures of
  the targets table below. It is `make signoff` of commit `830f46c`
  restarted from the ECO stage in run 022's build folder; `830f46c` changes
  only the ECO stage against `cc79760` (hold repair aimed higher, loads that
  lie together buffered midway, hold cells kept out of `scan_en`'s tree).
  Hold, port skew and the scan-enable check pass; the ECO stage's new slew
  buffer on a net that crosses the matched-filter RAM costs setup at SS
  (-24.3 ps), and a hold cell put in after the slew repair misses slew
  (338.9 ps). With the pending list of commit `337e154`, written from this
  run's outcome, sign-off on the run's finished database gives the verdict
  in the run record (a second sign-off run on the same databases).
* A `make signoff` of one commit is not repeated exactly here: runs 017
  and 018 of one flow parted at global route, and the placement databases
  of runs 019 and 022 differ in content with equal figures. A run's pending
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

Physical and sign-off figures are from run 023 (`runs/023-eco-restart.rst`,
`make signoff` of commit `830f46c` restarted from the ECO stage on run 022's
databases, which are `make signoff` of `cc79760` from a clean checkout);
its recorded figures are in `runs/signoff.csv`. Function figures are from
the same run's bench, coverage, mutant and model checks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | not met: WNS -24.3 ps (sign-off, extracted; 11 endpoints); TT +122.7 ps, FF +162.6 ps; run 022 +26.4 ps at SS | run 023 |
| hold, every mode and corner | met | met: +2.6 ps at FF, +14.3 ps at TT, +23.4 ps at SS, both modes | run 023 |
| scan shift, mode `shift` | 10 ns met | met: setup +2.98 ns at SS | run 023 |
| slew | at most 320 ps | not met at SS: 2 pins, 338.9 ps worst; met at TT and FF | run 023 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 023 |
| function | bench bit-exact against the model; clean bursts decode without error; BER within 1 dB of a joint Viterbi detector | bench 16 of 16 items; coverage 100% of lines and branches; every model check passes: equal taps 232 of 232, 120 noise-free random bursts without a wrong sign, 0.10 dB from Viterbi at a BER of 1e-2 (decaying), 0.38 dB (equal taps) | sign-off bench and coverage, `model/check_model.py`, run 023 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 023 |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 110,232 placed instances finished | `scripts/placement_figures.tcl`, run 023 |
| SLVT share | at most 35% of instances | 13.6% | `scripts/placement_figures.tcl`, run 023 |
| static IR | within 2% per rail | VSS 1.40% (9.83 mV), VDD 0.50% (3.51 mV) at 80.3 mW, fed at the bump-pad points of the grid | sign-off, run 023 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.9% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 023 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; every scan flop on `scan_en` through buffers; shift simulation passes | `flow/check_floorplan.tcl`, `scripts/scan_shift.py`, run 023 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 023 |
| clocks | sign-off's clock checks | met: port skew 42.5 ps at SS, 36.7 ps at TT, 33.0 ps at FF against 58.8 ps; clock pin slew 26.3 ps at TT; skew 224.4 ps, latency 359.6 ps | sign-off, run 023 |
| M2 to M7 RC fit | within 5% of extraction | met: C within 0.9% on every layer, R within 0.1%, with the fit of run 017 | `scripts/rc_fit.py`, run 023 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 72.6% of 8,767 nets within 10% (run 022: 72.5%, clock nets 87.6%) | `scripts/groute_cap.py`, run 023 |
| stage margins | 0 to 30 ps pessimistic | not met: with the margins derived from run 022, sign-off lies 35.1 to 35.8 ps below every stage's prediction; run 022 on the earlier margins: placement +16.1 ps (met), tree -40.5 and global route +76.9 ps | `scripts/stage_margins.py`, runs 022 and 023 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL with the commit's pending list (setup and slew at SS); with the pending list of `337e154`, see the run record | run 023 |

### Open items

Each row of `signoff/pending`, with its best figure and its cause (the full
text is in that file):

| row | best figure | cause |
| --- | --- | --- |
| `jmd:slack:setup/func/SS` | -24.3 ps (run 023); met at +26.4 ps in run 022 | the ECO stage's midway slew buffer on `net33907`, a `BUFx4` in RVT legalised beside the path-stack RAM, drives 25.2 fF across the matched-filter RAM (184.0 ps); the stage read +25.6 ps before its reroute. Next: size such a buffer for its load and keep it where its net need not cross a RAM, and read setup on the rerouted nets before the stage ends |
| `jmd:electrical:slew/{func,shift}/SS` | 338.9 ps on one net (run 023) | a hold cell that the ECO stage's hold repair put in after its slew repair drives one load across a path-stack RAM; the slew repair should run after hold repair too |
| `utilisation` | 63.9% at the floorplan against 52 ± 1 (runs 017 to 023) | the limits hold the freeze's die, and the forward ranking adds 29% to the cells; 52% would need a die of about 43,829 um2 |
| `groute_cap` | 72.6% of nets within 10% against 90% (run 023) | the neighbours on the next tracks, which only detailed route places; two attempts, no third made |
| `stage_margins` | run 022: placement +16.1 ps inside the band | margins now derived from run 022 and not yet confirmed by a full run; run 023's ECO reroute lost 49.9 ps, which no earlier stage sees |

Port skew, open in runs 017 to 020, is met in runs 022 and 023 (the tree
built without the builder's obstruction handling); hold, missed by 0.9 ps in
run 022, is met in run 023 (the ECO stage's hold aim); the scan-enable
check, failed in run 022 by a hold cell in `scan_en`'s tree, passes in run
023; the RC fit of run 017 holds on every layer in runs 019 to 023.

Weaknesses found and not yet fixed: the ECO stage's hold rounds after the
first add nothing, since the resizer reads its own 10 ps margin met where
the stage's reading gives 4.2 ps (run 025), so hold after the reroute rests
on a few ps (+0.5 ps at FF in run 024); a net whose loads spread without a
far group (`net32852`) keeps only its driver one size up; the repairs
before the stage's global route still read new nets on a straight-wire
estimate, and only the guides' rounds after it see a detour; global route's
hold repair still puts hold cells on `scan_en`'s tree (the ECO stage takes
them out); and the tree's worst launching branch at global route still
crosses the matched-filter RAM (-49.5 ps there in runs 022 and 024).

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup and followed by a slew pass, then a global route of the changed nets, a reading of them on their new guides with up to two more repair rounds there, and every net routed again along the guides |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about two to two and a half hours (run 016: 1 h 55 min; run 019: 2 h 30 min; run 022: 2 h 06 min) |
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
