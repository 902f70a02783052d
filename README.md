# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Status: not signed off.** The last whole sign-off run is signoff-1: `make signoff` from a clean checkout to GDS, hand-off views and the sign-off run in both modes at every corner. Setup is met in both modes at ss, tt and ff there, and its misses are in the clock tree and the ECO stage. The clock tree has since been built again and routed in run route-4 (record "Clock tree again, held clock wires"), which meets the insertion, skew and clock slew limits routed, gives no trunk net a met1 or met2 guide in global routing, and still leaves 107 short trunk runs below met3 at the taps. The ECO stage now holds the clock wires as fixed metal while the router runs, and keeps its result only when extraction shows no figure worse than the routed database. That stage has routed clean in a trial on the signoff-1 database, but has not yet run to its end on the new tree, and no sign-off run has followed. Each miss stands in `signoff/pending` with its figure.

**RTL freeze** is declared on the RTL of commit 84315ff, which no later commit has changed: 57,813 standard cells and seven SRAMs after synthesis, 360,419 um2 of cells. From here an RTL change needs a reason from a report, a review or a failing test.

The design is flat, so the flat timing that sign-off reports is the block's own timing.

![Routed block, run signoff-1: met2 to met5](runs/riverain_dfe_final.png)

## Targets and results

Figures come from run signoff-1 (RTL of 84315ff, flow of 8d06cbb) unless the run says otherwise. Run route-4 (flow of ba014fc through the tree, 656962b for routing) stopped after detailed routing, and its figures are before any ECO. Timing is at ss 1.60 V 100 C with the grade derates unless a corner is named. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.06 dB | model accuracy run, seed 1 |
| setup, both modes, ss tt ff | 0 violations | met at every corner (ECO stage: clk_dsp WNS +0.021 ns) | signoff-1 |
| hold, both modes | 0 violations | missed: -0.057 ns ss, -0.196 ns tt, -0.169 ns ff (func) | signoff-1 |
| clock insertion at ss with aging | 4.0 ns (target 3.5) | 3.833 ns, over the target (signoff-1: 3.432 after its ECO) | route-4 clock report |
| clock skew | 0.6 ns (target 0.25) | 0.458 ns ss, 0.168 ns ff, over the target (signoff-1: 0.781 ns after its ECO) | route-4 clock report |
| clock net slew | 0.5 ns | 0.494 ns at `clk_dsp_second_9/A` (signoff-1: 0.542 ns) | route-4 clock report |
| clock pin slew at tt | 150 ps | missed in signoff-1: 212.8 ps, 673 of 5,107 pins; taps are now 24 registers, not yet measured by sign-off | signoff-1 |
| clock trunk on met3 and met4 only | no segment over 5 um below met3 | missed: 107 runs, the longest 31.7 um (signoff-1: 597 after its ECO) | route-4 clock report |
| global route overflow | 0 | 0 | signoff-1 |
| detailed route, opens and rules | clean | router 0 violations; after the ECO 50 opens on clock group nets and 145 met3/met4 minimum-area markers | signoff-1 |
| antennas | clean | clean | signoff-1 |
| static IR drop per rail | 2% | 0.23% at 72.2 mW | signoff-1 |
| DRC | clean | 77 m3.6 and 68 m4.4a minimum-area markers on clock trunk wires after the ECO, nothing else (density not checked by the command) | signoff-1 |
| LVS | clean | 50 opens (the routing opens), nothing else | signoff-1 |
| starting utilization | 45% | 45.06% | place-3 |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | place-3 |
| scan | 8 chains within 5% | 638 to 639 flops, 1 lockup latch | place-3 |
| synthesized cells | 114,000 (1.5 x 76,000) | 57,813 standard cells and 7 SRAMs with LANES=1 | signoff-1 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.2% | sign-off coverage check |
| mutants caught, all and control | 85% and 70% | 86.7% and 90% | sign-off mutants check |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane, frozen), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), the constraints for both modes, the grade set-up script (`grade3/grade3.tcl`, which names nothing of this block and takes its SRAMs from the caller), the flow from synthesis to GDS, hand-off views and derated timing reports, and these sign-off checks on signoff-1: design, size, structure and crossings (with the configuration of commit 4ddeb29, run on their own on the signoff-1 netlist), bench, coverage, mutants, gatesim, equivalence, rtl (with `hresetn` described as an asynchronous reset, commit 26ca4c4, run on its own), placement, macros, grid, antennas, power, IR, corners, SDC, constrained, exceptions. The project's own checks pass except the clock report: the floorplan and scan check, the SDC derate check, the four-state X-check, the scan shift simulation through every chain, the scan procedure check and the ECO comparison's fault cases.

Open, each with its figure in `signoff/pending` or in the record "Clock tree again, held clock wires":

- the ECO stage with held clock wires, and the route stage's antenna repair with held clock wires, run to their end on the new tree, then a whole `make signoff` from a clean checkout
- the routing, LVS, parasitics, DRC, hold, clocks and electrical misses of signoff-1, which came from its ECO and its tree; the new tree and ECO address them but no sign-off run has measured them yet
- 107 trunk runs below met3 at the taps (route-4), and the plan's insertion (3.5 ns) and skew (0.25 ns) targets
- pins over the data slew limit on antenna-loaded nets (1,129 at route-4 before the ECO's slew repair)
- six surviving mutants, five of them equivalent at the ports and one that needs 128 bursts, each with its reason in `runs/function.rst`
- the hand-off Liberty of signoff-1 lacks wire delay; `make views` reads the SPEF back since, with no run yet

## Running it

The machine needs `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: model tests and planted model faults, the X-check, the ECO comparison on good and bad summaries, the views read and the trunk spacing check on small fault blocks, sign-off's lock, design, bench, mutants and coverage, the flow through placement, the floorplan and scan check, the SDC derate check with its fault case, the scan procedure check and `signoff run --early` on the placed database |
| `make bench` | the ten top-level bench runs; `make bench-faults` the planted bench faults |
| `make units` | every unit bench against the model |
| `make model` | regenerates the numeric package and the test vectors from the model |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/riverain_dfe/` |
| `make cts route eco finish views` | the back-end stages: clock tree, routing, ECO, fill and GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, SDC for each mode), each written in a session of its own. The ECO's result is kept only when extraction shows no figure worse than the routed database's in either mode, clocks included |
| `make timing-reports` | the derated timing reports of the final database, one session for each mode and corner, into `build/riverain_dfe/timing/` |
| `make views-read` | the hand-off views read as a parent would: the abstract placed in a top floorplan and its pins against the integration notes' pin table, the GDS against the abstract, and each corner's timing model against the port budgets of the functional SDC, into `build/riverain_dfe/views_read/` |
| `make signoff` | the whole flow to GDS and hand-off views, the project's own checks (clock report on the final database at ss and ff with the trunk spacing check, floorplan and scan check, SDC derate check, X-check, scan shift simulation, scan procedure check, views read) and the full sign-off run in both modes; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make check derate scan-procedures` | the floorplan and scan check, the SDC derate check and the scan procedure check on the placed database |

`build/` is where every result goes. It may be a link to a cache folder, and `make` rebuilds everything in it from committed files. Every source file that a stage reads (RTL, flow scripts, constraints, the grade set-up script) is represented by a content stamp, `build/riverain_dfe/stamps/<path>.sha256`, which make checks on every call and rewrites only when the file's SHA-256 changes. A fresh checkout with new file dates therefore rebuilds nothing, and a stage runs again only when the content of one of its sources, or a database it reads, has changed.

## Layout of the repository

- `doc/`: the plan (specification, arithmetic, budgets), the interface specification, integration notes and the design review record
- `rtl/`: SystemVerilog, one module per file; `dfe_numeric_pkg.sv` is generated by `model/gen_numeric_pkg.py`
- `model/`: the bit-exact model, float64 reference, direct solve and vector generator
- `tb/`, `tests/`: the top-level bench, unit benches, X-check, scan shift simulation, model tests, and the generated vectors in `tests/cases/`
- `constraints/`, `grade3/`, `flow/`: SDC by mode, the grade set-up script and the flow scripts
- `signoff/`: the locked limits, the sign-off configuration and the pending list
- `runs/`: the table of runs, records and the layout picture
