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

![Routed block: macros and cells](runs/img/007-final-cells.png)

The finished block of run 007 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west.

The block is **not signed off**. Run 006 rebuilt every stage from a clean
checkout with `make signoff` in one go, to a routed, filled and streamed
block with its views, and ran the sign-off command and the project's own
checks on it. Run 007 ran the ECO stage again on run 006's detailed route,
with the fixes that run 006's sign-off asked for, and everything after it.
The sign-off command's verdict is SIGNOFF OPEN on one item: setup in mode
`func` at SS misses by 53.3 ps on 24 endpoints, 21 of them behind the input
port `m_axis_llr_tready`, where the ECO stage's hold repair put a delay cell
on a 30 um net. Hold, slew, the gate-level simulation, equivalence, the RTL
comparison, IR drop, DRC and LVS pass. Every miss stands in
`signoff/pending` with its figure and cause.

## Targets

Figures are from run 007 (`runs/007-eco-ports.rst`; the flow of commit
`e547e14`, stages up to detailed route from run 006, `runs/006-clean-rebuild.rst`)
unless the row says otherwise. Sign-off figures are from
`signoff run signoff/jmd.toml` on run 007's finished database;
`runs/signoff.csv` holds that run's recorded figures.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | WNS -53.3 ps, 24 endpoints, TNS -0.77 ns (sign-off, extracted); met at TT (+76.4 ps) and FF | run 007 |
| hold, every mode and corner | met | met: +5.0 ps at FF, both modes | run 007 |
| scan shift, mode `shift` | 10 ns met | met: setup +3.15 ns at SS, hold as above | run 007 |
| throughput | at most 1,021 cycles a burst | 996 cycles (`bench_cycles_per_burst`) | sign-off bench, run 007 |
| function | bench bit-exact against the model | bench passes (16 of 16 items), gate-level simulation of the finished netlist 24 of 24; coverage 100% of lines and branches | sign-off, run 007 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (86.7%) and 16 of 20 (80%); the bars are 85% and 70% | sign-off, run 007 |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 82,008 placed instances without taps and fill (70,836 cells from synthesis) | `scripts/placement_figures.tcl`, run 007 |
| SLVT share | at most 35% of instances | 11.6% | `scripts/placement_figures.tcl`, run 007 |
| static IR | within 2% per rail | 0.88% (6.2 mV) at 70.1 mW, fed at the bump-pad points of the current grid | sign-off, run 007 (second run) |
| utilisation and outline | 52% at the floorplan, about 1.6:1 | 51.8%, 237.60 x 151.20 um die (1.57:1, 35,925 um2); 55.9% after routing | check_floorplan, `scripts/placement_figures.tcl`, run 007 |
| scan chains | 8, one clock each | 8 chains of 1,698 to 1,699 flops on `core_clk` and 59 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 007 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 007 |
| skew at port registers | within 30 ps of the mean | `core_clk` 1 of 230 beyond, -30.3 ps at `u_tap_in.ev_length_error`; `axi_clk` within 1.4 ps; sign-off's port skew item passes (port skew 31.4 ps) | `scripts/port_clock_skew.tcl`, runs 006 and 007 |
| clock pin slew | at most 60 ps at TT | met: 44.0 ps | sign-off, run 007 |
| M2 to M7 RC fit | within 5% of extraction | M2 to M6 within 3.7%; M7 capacitance -6.6% | `scripts/rc_fit.py`, run 007 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 53.5% of 6,636 nets within 10% | `scripts/groute_cap.py`, run 007 |
| stage margins | 0 to 30 ps pessimistic | placement met (+22.9 ps); clock tree 26.7 ps and global route 15.6 ps optimistic | `scripts/stage_margins.py`, run 007 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack is open, on setup at SS in mode `func`, the one miss, listed in `signoff/pending` | run 007 (second run) |

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs on its extraction, output port nets and buffers, then every net routed again along the kept global-route guides (routes clean; its hold repair still costs setup at one input port, see run 007) |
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
`signoff/pending` lists its key. `scripts/groute_split.py` splits the
global-route capacitance error into its length, capacitance per um and
fan-out terms, and `scripts/density_fit.py` fits the global-route stage's
capacitance per um and gcell use (`flow/jmd/groute_density.tsv`) to a routed
run's extraction.

The RTL is frozen as of commit `78c5223`: the full pass asked for no RTL
change (the two port and scan findings were fixed in the floorplan and the
chain order). An RTL change after the freeze, with a failing test or a
design review finding as its reason, is rebuilt through the whole flow and
recorded in the plan; it is not an ECO. Forward ranking in the matched
filter and the search is the one such change so far (JMD plan, section RTL
freeze). At the freeze the 52% starting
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
