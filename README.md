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

![Routed block: macros and cells](runs/img/008-final-cells.png)

The finished block of run 008 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west. It is the RTL of the freeze.

The block is **not signed off**, and it is not released.

* Run 008 rebuilt the RTL of the freeze with `make signoff` from a clean
  checkout (the flow of commit `c8099b2`) and ran the sign-off command and the
  project's own checks on it. The verdict is SIGNOFF FAIL, with 25 checks
  passing. Setup at SS in mode `func` misses by 43.6 ps on 139 endpoints of
  the search recursion, and two pins are 6 ps over the slew limit. Both are
  listed in `signoff/pending`. Hold, the gate-level simulation, equivalence,
  the RTL comparison, IR drop, DRC and LVS pass, and the 62 own checks pass
  with their listed misses.
* After run 008 the RTL changed twice. The search now ranks forward passes on
  the cost of the samples they have decided (forward ranking), so clean
  bursts with equal taps decode without error; a failing model check and
  design review row 15 are its reason. Then three placement paths of that
  RTL were fixed (registered read selects in the search, a registered carry
  in the `CLIPPED` counter, and a reset gate of their own for the stream
  ready outputs). The RTL passes the bench, coverage and the mutant bars.
* The forward ranking has 29% more cells and 30% more wire, and in the
  outline of the freeze it starts at 63.7% utilisation against the
  specification's 52%. Run 013 found that the cell padding cost the tree
  stage 393 ps in legalisation at that density (-426 ps after the tree); without it, run 014 read -51.2 ps after
  placement and -16.6 ps after the tree, but global route needed the
  block's layer adjustments to end without overflow and read -157.3 ps
  after repair, so detailed route was not started. On the same netlist the
  outline of a 52% start meets setup after global route (+17.3 ps). The limits hold
  the die at the freeze's outline, so the conflict is listed in
  `signoff/pending` (`utilisation`), and no full run of the current RTL
  exists.
* The flow's estimates were fixed at their cause after run 008, and the tree
  stage now moves late launchers such as `final_merge` onto their leaf. Run
  011 took the estimate fixes to detailed route on the RTL of the freeze,
  where setup read +7.0 ps before any ECO repair (run 008: -85.0 ps).

## Targets

Physical and sign-off figures are from run 008 (`runs/008-rebuild-flow-fixes.rst`,
the RTL of the freeze and the flow of commit `c8099b2`), whose recorded
figures are in `runs/signoff.csv`. Function figures are for the current RTL,
from the sign-off command's bench, coverage and mutant checks on commit
`2af3909`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | WNS -43.6 ps, 139 endpoints, TNS -2.01 ns (sign-off, extracted); met at TT (+96.5 ps) and FF (+160.9 ps) | run 008 |
| hold, every mode and corner | met | met: +2.9 ps at FF, both modes | run 008 |
| scan shift, mode `shift` | 10 ns met | met: setup +3.06 ns at SS | run 008 |
| slew | at most 320 ps at SS | 2 pins over, 326.1 ps worst | run 008 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, `2af3909` |
| function | bench bit-exact against the model; clean bursts decode without error | bench 16 of 16 items; coverage 100% of lines and branches; every model check passes, equal taps 232 of 232 | sign-off bench and coverage, `model/check_model.py`, `2af3909` |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, `2af3909` |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 104,277 placed cells after placement and 116,519 instances after the tree (run 014); 82,062 placed instances finished on the RTL of the freeze (run 008) | `scripts/placement_figures.tcl` (run 008), stage reports (run 014) |
| SLVT share | at most 35% of instances | 11.5% | `scripts/placement_figures.tcl`, run 008 |
| static IR | within 2% per rail | 0.88% (6.2 mV) at 70.1 mW, fed at the bump-pad points of the grid | sign-off, run 008 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 51.8% at the floorplan with the RTL of the freeze (run 008), 63.7% with the forward ranking (run 014, not met) | `flow/check_floorplan.tcl`, runs 008 and 014 |
| scan chains | 8, one clock each | 8 chains of 1,698 to 1,699 flops on `core_clk` and 59 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 008 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 008 |
| clocks | sign-off's clock checks | met: skew 106.9 ps, port skew 37.3 ps, clock pin slew 43.8 ps, latency 340.9 ps | sign-off, run 008 |
| M2 to M7 RC fit | within 5% of extraction | M2 to M6 within 1.0%; M7 capacitance +5.0% | `scripts/rc_fit.py`, run 008 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 73.0% of 6,642 nets within 10% | `scripts/groute_cap.py`, run 008 |
| stage margins | 0 to 30 ps pessimistic | global route met (+26.5 ps); placement +32.6 ps and clock tree -30.8 ps | `scripts/stage_margins.py`, run 008 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack open, electrical failed on the two slew pins (both now listed) | run 008 |

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup, then every net routed again along the kept global-route guides |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about three hours |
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
reports, and `scripts/stage_paths.tcl` and `stage_paths.py` read a stage's
paths and split the change between two readings into clock, cell and wire
delay.

The RTL is frozen as of commit `78c5223`: the full pass asked for no RTL
change (the two port and scan findings were fixed in the floorplan and the
chain order). An RTL change after the freeze, with a failing test or a
design review finding as its reason, is rebuilt through the whole flow and
recorded in the plan; it is not an ECO. Forward ranking in the matched
filter and the search, and the fixes of three of its placement paths, are
the two such changes so far (JMD plan, section RTL freeze). At the freeze the 52% starting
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
