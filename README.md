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

![Routed block: macros and cells](runs/img/020-final-cells.png)

The finished block of run 020 without its power grid, signal wires and
fill: 237.6 x 151.2 um, the three path-stack macros east of centre and the
sample, matched-filter and tap RAMs in the west.

**The block is not signed off.** No run has reached SIGNOFF PASS: the port
skew of `core_clk` at sign-off fails at every corner, and the starting
utilisation, global route's capacitance estimate and placement's stage
margin miss the project's own bars. Each is a row of `signoff/pending`
with its best figure and cause (Open items, below).

* **Release 1.0** is commit `1d91e8a` (tag `v1.0`); its `make signoff`
  from a clean checkout is run 016 (SIGNOFF FAIL, 23 checks passing, the
  one failed item its stale pending row of setup).
* **Run of record: run 020** (`runs/020-eco-order.rst`), the figures of the
  targets table below. It is `make signoff` of commit `8fb68f5` restarted
  from the ECO stage in run 019's build folder; run 019 is `make signoff`
  of commit `cd45b25` from a clean checkout, and `8fb68f5` changes only the
  ECO stage. Setup and hold are met at every corner in both modes (setup
  +25.6 ps at SS, hold +4.9 ps at FF), slew is met at every corner, and the
  RC fit holds on every layer. Sign-off's one miss is the port skew: 76.8 ps
  at SS against 58.8 ps, on 82 registers below a branch of the clock tree
  whose branching buffer sits 87 um from its leaves. With the pending list
  of commit `0653433`, written from this run's outcome, sign-off on the
  run's finished database gives SIGNOFF OPEN (a second sign-off run on the
  same databases; see the run record).
* A `make signoff` of one commit is not repeated exactly here: run 018
  built run 017's flow again from a clean checkout, and the two parted at
  global route (-8.2 and -12.9 ps) from placement databases whose figures
  are equal. Run 018 met its pending list exactly and gave SIGNOFF OPEN
  with setup at -27.3 ps.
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
  019 and 020 meet setup and hold at sign-off.

## Targets

Physical and sign-off figures are from run 020 (`runs/020-eco-order.rst`,
`make signoff` of commit `8fb68f5` restarted from the ECO stage on run 019's
databases, which are `make signoff` of `cd45b25` from a clean checkout);
its recorded figures are in `runs/signoff.csv`. Function figures are from
the same run's bench, coverage, mutant and model checks.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, mode `func`, SS | 1.176 ns met | met: WNS +25.6 ps (sign-off, extracted); TT +124.1 ps, FF +162.5 ps | run 020 |
| hold, every mode and corner | met | met: +4.9 ps at FF, +9.5 ps at TT, +14.7 ps at SS, both modes | run 020 |
| scan shift, mode `shift` | 10 ns met | met: setup +2.99 ns at SS | run 020 |
| slew | at most 320 ps | met: 318.3 ps worst at SS, 266.7 ps at TT, 266.1 ps at FF | run 020 |
| throughput | at most 1,021 cycles a burst | 1,000 cycles (`bench_cycles_per_burst`) | sign-off bench, run 020 |
| function | bench bit-exact against the model; clean bursts decode without error; BER within 1 dB of a joint Viterbi detector | bench 16 of 16 items; coverage 100% of 1,291 lines and 542 branches; every model check passes: equal taps 232 of 232, 120 noise-free random bursts without a wrong sign, 0.10 dB from Viterbi at a BER of 1e-2 | sign-off bench and coverage, `model/check_model.py`, run 020 |
| mutants | 85% and 70% caught | 27 of 30 (90%) and 18 of 20 (90%); the survivors are explained in `doc/mutants.rst` | sign-off, run 020 |
| size | 110,000 ± 5,500 placed instances at M = 12, estimated for the forward-ranking RTL (JMD plan, section Size) | 111,394 placed instances finished | `scripts/placement_figures.tcl`, run 020 |
| SLVT share | at most 35% of instances | 13.8% | `scripts/placement_figures.tcl`, run 020 |
| static IR | within 2% per rail | VSS 0.91% (6.40 mV), VDD 0.59% (4.11 mV) at 81.1 mW, fed at the bump-pad points of the grid | sign-off, run 020 |
| utilisation and outline | 52% at the floorplan, about 1.6:1, die at most 35,926 um2 | die 237.60 x 151.20 um (1.57:1, 35,925 um2); 63.9% at the floorplan with the forward ranking (not met; 51.8% with the RTL of the freeze, run 008) | `flow/check_floorplan.tcl`, run 020 |
| scan chains | 8, one clock each | 8 chains of 2,104 to 2,105 flops on `core_clk` and 60 on `axi_clk`; shift simulation passes | `scripts/scan_shift.py`, run 020 |
| reset | no control output unknown after reset | met: all 21 control output bits known at every edge after the release | `scripts/reset_sim.py`, run 020 |
| clocks | sign-off's clock checks | not met: port skew 76.8 ps at SS against 58.8 ps (82 registers late), 72.1 ps at TT, 69.8 ps at FF; clock pin slew 27.6 ps at TT (met); skew 143.5 ps, latency 361.4 ps | sign-off, run 020 |
| M2 to M7 RC fit | within 5% of extraction | met: C within 1.3% on every layer, R within 0.1%, with the fit of run 017 | `scripts/rc_fit.py`, run 020 |
| global-route capacitance | within 10% for 90% of nets over 20 um | not met: 71.4% of 8,777 nets within 10% | `scripts/groute_cap.py`, run 020 |
| stage margins | 0 to 30 ps pessimistic | tree +22.1 and global route +3.7 ps met; placement +51.3 ps (not met) | `scripts/stage_margins.py`, run 020 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN with the pending list of `0653433` (a second sign-off run on run 020's databases): 27 checks pass, clocks open on the port skew (listed); with the pending list of `8fb68f5` SIGNOFF FAIL on its stale setup and slew rows | run 020 |

### Open items

Each row of `signoff/pending`, with its best figure and its cause (the full
text is in that file):

| row | best figure | cause |
| --- | --- | --- |
| `jmd:clocks:port_skew/func/{SS,TT,FF}/core_clk` | 59.1 ps against 58.8 ps (run 016); 76.8 ps at SS in run 020 | twenty of the 64 last branching buffers of `core_clk` sit 55 to 124 um from their leaves, where the tree's branch points fall on the macros, and the tree stage's estimate does not show the long branches; keeping port registers out of the useful-skew step (commit `cd45b25`) moved the miss from 8 early registers (run 018) to 82 late ones (runs 019 and 020) |
| `utilisation` | 63.9% at the floorplan against 52 ± 1 (runs 017 to 020) | the limits hold the freeze's die, and the forward ranking adds 29% to the cells; 52% would need a die of about 43,829 um2 |
| `groute_cap` | 72.4% of nets within 10% against 90% (run 016); 71.4% in run 020 | the neighbours on the next tracks, which only detailed route places; two attempts |
| `stage_margins` | placement +51.3 ps against 0 to 30 ps (run 020; tree +22.1 and global route +3.7 ps hold) | placement read +2.3 ps in runs 017 to 020 while sign-off read -15.7 to +25.6 ps: the tree's long branches and the ECO stage's reroute spread the outcome more than the band |

Slew, open in runs 016 to 019, is met in run 020 (the ECO stage's slew
repair); setup at SS, missed in runs 017 and 018, is met in runs 019 and
020 (the ECO stage's 30 ps aim); the RC fit of run 017 holds on every
layer in runs 019 and 020; clock pin slew at TT and M1 spacing have passed
since run 017.

Weaknesses found and not yet fixed: the ECO stage's summary of slew after
its repair reads, at the load pin behind each new buffer, the slew that the
pin had before the buffer (the pin reads the new value after hold repair);
run 020's worst slew pin, 318.3 ps, lies 1.7 ps inside the limit on a flop
output that the ECO stage's 288 ps threshold did not reach before the
reroute; the ECO stage's reroute moved setup by -4.5 to -40.3 ps in runs 016
to 020.

The correlation between the flow's estimates and sign-off is in the
correlation note (`doc/correlation.rst`).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, and the project's own model and floorplan checks |
| `make` | the whole flow to `build/jmd/final.gds` and the hand-off views in `build/views/` (LEF, netlists, Liberty and SPEF for each corner, SDC for each mode) with their checks |
| `make platform synth scan floorplan pdn place cts groute droute final gds` | the flow stage by stage; each stage saves a database in `build/jmd/` and reruns only when the content of its inputs changes |
| `make eco` | the ECO stage on the routed database: repairs timed on its extraction, with the nets that a repair changed estimated, hold repair checked for setup, then every net routed again along the kept global-route guides |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off run and the project's own checks; it takes about two to two and a half hours (run 016: 1 h 55 min; run 019: 2 h 30 min) |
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
