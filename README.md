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

![Routed block: macros and cells](runs/img/015-final-cells.png)

The finished block of run 015 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west. It is the current RTL.

The block is **not signed off**, and it is not released.

* Run 015 built the current RTL with `make signoff` from an empty build
  folder (commit `edc9fd1`) and ran the sign-off command and the project's
  own checks on it. The verdict is SIGNOFF FAIL, with 24 checks passing.
  Setup at SS in mode `func` misses by 8.5 ps on 2 endpoints of the search
  (`decoded_last` to `issue_single`); 52 pins at SS (46 at TT, 36 at FF) on
  the `test_mode` fan-out are over the slew limit; 4 clock pins on one
  clock-gate clone are over the clock slew limit at TT; one port register is
  0.9 ps over the port skew limit at SS; and sign-off's rule deck finds 2 M1
  spacing violations inside one cell where the router found none. Each is
  listed with its cause in `signoff/pending`. Hold, the gate-level
  simulation, equivalence, the RTL comparison, IR drop, DRC, LVS and the
  views pass, and the 64 own checks pass with their listed misses.
* After run 015 the flow repairs slew with the test pins free in every stage
  (the cause of the slew misses; on run 015's database this leaves no pin
  over), the M2 to M7 RC values are fitted to run 015's extraction, and the
  stage margins are derived from run 015 and kept apart from the repair
  aims. No full run has these yet.
* After run 008 the RTL changed twice. The search now ranks forward passes on
  the cost of the samples they have decided (forward ranking), so clean
  bursts with equal taps decode without error; a failing model check and
  design review row 15 are its reason. Then three placement paths of that
  RTL were fixed (registered read selects in the search, a registered carry
  in the `CLIPPED` counter, and a reset gate of their own for the stream
  ready outputs). The RTL passes the bench, coverage and the mutant bars.
* The forward ranking has 29% more cells, and in the outline of the freeze
  it starts at 63.7% utilisation against the specification's 52%. The limits
  hold the die at the freeze's outline, so the conflict is listed in
  `signoff/pending` (`utilisation`). In that die, run 014 read -157.3 ps
  after global route; run 015 gave the path-stack channels rows (their
  14.04 um gaps had lost them to the halos) and read +4.1 ps after placement
  and -22.7 ps after global route.

## Targets

Physical and sign-off figures are from run 015 (`runs/015-stack-channels.rst`,
the current RTL and the flow of commit `edc9fd1`), whose recorded figures
are in `runs/signoff.csv`. Function figures are from the same run's bench,
coverage and mutant checks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | WNS -8.5 ps, 2 endpoints, TNS -16.9 ps (sign-off, extracted); met at TT (+121.6 ps) and FF (+169.9 ps) | run 015 |
| hold, every mode and corner | met | met: +0.5 ps at FF, both modes | run 015 |
| scan shift, mode `shift` | 10 ns met | met: setup +2.89 ns at SS | run 015 |
| slew | at most 320 ps | 52 pins over at SS (751.3 ps worst), 46 at TT, 36 at FF, all on the `test_mode` fan-out | run 015 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 015 |
| function | bench bit-exact against the model; clean bursts decode without error | bench 16 of 16 items; coverage 100% of lines and branches; every model check passes, equal taps 232 of 232 | sign-off bench and coverage, `model/check_model.py`, run 015 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 015 |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 110,610 placed instances finished | `scripts/placement_figures.tcl`, run 015 |
| SLVT share | at most 35% of instances | 14.6% | `scripts/placement_figures.tcl`, run 015 |
| static IR | within 2% per rail | 0.91% (6.4 mV) at 80.2 mW, fed at the bump-pad points of the grid | sign-off, run 015 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.7% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 015 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 015 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 015 |
| clocks | sign-off's clock checks | not met: port skew 59.7 ps at SS against 58.8 ps (1 register), clock pin slew 115.1 ps at TT against 60 ps (4 pins); skew 133.4 ps, latency 341.4 ps | sign-off, run 015 |
| M2 to M7 RC fit | within 5% of extraction | not met with the fit of run 007: M3 to M6 capacitance 5.2 to 15.6% low, M2 and M7 within 1.4%; fitted again from run 015, not yet run | `scripts/rc_fit.py`, run 015 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 72.1% of 8,548 nets within 10% | `scripts/groute_cap.py`, run 015 |
| stage margins | 0 to 30 ps pessimistic | not met with the margins of run 006: placement +32.4, tree +98.2, global route +74.2 ps; derived again from run 015, not yet run | `scripts/stage_margins.py`, run 015 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack open, electrical, clocks and routing failed (all now listed) | run 015 |

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup, then every net routed again along the kept global-route guides |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about four hours |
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
