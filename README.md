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

![Routed block: macros and cells](runs/img/005-final.png)

The routed block of run 005: 235 x 149 um, the three path-stack macros east
of centre and the sample, matched-filter and tap RAMs in the west.

The block is **not signed off**. Run 005 rebuilt every stage from synthesis
with the flow of this commit, routed the block with no violation in the
router, filled and streamed it, and the sign-off command ran in full on that
database (verdict below). Setup misses by 57.8 ps at SS in mode `func` and
hold by 1.5 ps at FF. The ECO stage repairs the routed block on its
extraction, but its detailed route does not yet finish, so the finished
database is made from the detailed route. Every miss stands in
`signoff/pending` with its figure and cause. The stages ran through make
from synthesis to detailed route, and the finished database and GDS were
built by the same scripts that `make gds` now runs from the detailed route;
`make signoff` has not yet run from a clean checkout in one go.

## Targets

Figures are from run 005 (the flow files of this commit) unless the row says
otherwise. Sign-off figures are from `signoff run signoff/jmd.toml` on the
finished database of run 005 (`runs/005-rebuild-and-eco.rst`);
`runs/signoff.csv` holds the recorded run 004.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | WNS -57.8 ps, 102 endpoints, TNS -1.69 ns (sign-off, extracted) | run 005 |
| hold, every mode and corner | met | -1.5 ps on one path at FF, both modes | run 005 |
| scan shift, mode `shift` | 10 ns met | setup met; hold as above | run 005 |
| throughput | at most 1,021 cycles a burst | 996 cycles (`bench_cycles_per_burst`) | sign-off bench, run 005 |
| function | bench bit-exact against the model | bench passes (16 of 16 items); coverage 100% of lines and branches | sign-off bench and coverage, run 005 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (86.7%) and 16 of 20 (80%); the bars are 85% and 70% | sign-off, run 005 |
| size | about 50,000 placed instances | 78,947 placed instances without taps and fill | `scripts/placement_figures.tcl`, run 005 |
| SLVT share | at most 35% of instances | 12.7% | `scripts/placement_figures.tcl`, run 005 |
| static IR | within 2% per rail | 0.63% VDD and 0.73% VSS (5.1 mV) at 69.1 mW, fed at the bump-pad points of the integration notes | sign-off, run 005 |
| utilisation and outline | 52% at the floorplan, about 1.6:1 | 52.0%, 235.44 x 149.04 um die (1.58:1); 56.2% after routing | check_floorplan, `scripts/placement_figures.tcl`, run 005 |
| scan chains | 8, one clock each | 8 chains of 1,642 to 1,643 flops on `core_clk` and 59 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 005 |
| reset | no control output unknown after reset | `scan_out[0]` unknown through the reset; every other output known | `scripts/reset_sim.py`, run 005 |
| skew at port registers | within 30 ps of the mean | `core_clk` 0 of 228 beyond 30 ps after the tree, worst -29.3 ps; `axi_clk` within 14.2 ps | `scripts/port_clock_skew.tcl`, run 005 |
| clock pin slew | at most 60 ps at TT | met (sign-off clocks check) | run 005 |
| M2 to M7 RC fit | within 5% of extraction | met: every layer within 1.6% | `scripts/rc_fit.py`, run 005 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 54.3% of 6,375 nets within 10% | `scripts/groute_cap.py`, run 005 |
| stage margins | 0 to 30 ps pessimistic | not met: placement 1.5 ps optimistic, clock tree 38.6 ps pessimistic, global route 20.4 ps optimistic | `scripts/stage_margins.py`, run 005 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; slack, electrical and rtl are open (on the pending list); clocks fails only on a pending row that nothing fails under any more (clock slew now met), removed in this commit | run 005 |

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, Liberty for each corner, netlists, SPEF, SDC) |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs on its extraction, then detailed route of the changed nets (its detailed route does not yet finish, see run 005) |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about three hours |
| `make ir-floorplan` | static IR at the floorplan with the bump model of the integration notes |
| `python3 model/gen_cases.py` | writes the test vectors in `tests/cases/` |
| `python3 model/check_model.py` | checks the reference model against the mathematics |

The project's own checks, which `make signoff` runs through
`scripts/own_checks.py`: `flow/check_floorplan.tcl` (floorplan, pins,
macros, layers, chains), `scripts/scan_shift.py` (shift through every chain
in Icarus), `scripts/reset_sim.py` (four-state reset simulation),
`scripts/placement_figures.tcl` (placed instances, utilisation, SLVT share),
`scripts/port_clock_skew.tcl` (insertion and skew at the port registers),
`scripts/rc_fit.py` (M2 to M7 RC against sign-off extraction),
`scripts/groute_cap.py` (global-route against extracted capacitance),
`scripts/stage_margins.py` (stage setup margins) and
`scripts/power_sources.py --check` (the bump-pad feed points in the sign-off
configuration match the floorplan's grid; the script also writes them). A failure passes only where
`signoff/pending` lists its key.

The RTL is frozen as of commit `78c5223`: the full pass asked for no RTL
change (the two port and scan findings were fixed in the floorplan and the
chain order), and a later change goes in as an ECO.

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
| `doc/` | the plan, the interface, the design review, the integration notes and the model |
| `runs/` | the table of runs and a record of each run that decided something |
