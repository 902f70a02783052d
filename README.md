# Riverain-DFE

Riverain-DFE is the receive equalizer of an eCall telematics modem: a two-branch space-time MMSE decision-feedback equalizer for GSM/EDGE 8PSK normal bursts. It takes two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for 16 feedforward and 4 feedback taps, and delivers three max-log LLRs per data symbol to the channel decoder. It is one flat block on sky130hd (sky130_fd_sc_hd) with seven kit SRAMs, built for 78 MHz and AEC-Q100 Grade 3.

**Status: not signed off.** The RTL, its model and testbench pass, the flow closes timing through placement, and the clock tree meets its insertion and skew limits on placement wires with no global-route overflow. Nothing has been routed in detail yet, so there is no GDS and no hand-off view yet. RTL freeze has not been declared.

![Placed block, run place-3](runs/riverain_dfe_place.png)

## Targets and results

Figures come from commit 84315ff and later commits that changed only documents and tests, unless the run says otherwise. Timing is at ss 1.60 V 100 C with the grade derates. SRAM timing rests on the kit's typical-only Liberty and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| burst latency, last sample to last LLR | 45,000 cycles | 15,685 (to the first LLR at the port) | bench `test=workload` |
| burst interval, samples back to back | 45,000 cycles | 15,672 | bench `test=backtoback` |
| fixed point against float64 at raw BER 1e-2 | 0.2 dB | at most 0.06 dB | model accuracy run, seed 1 |
| clk_dsp period | 12.82 ns | placed WNS -0.014 ns (ideal clocks) | place-3 |
| hclk period | 19.23 ns | placed WNS +4.07 ns | place-3 |
| clock insertion at ss with aging | 4.0 ns | 3.689 ns (placement wires) | cts-3 |
| clock skew | 0.6 ns | 0.285 ns ss, 0.159 ns ff | cts-3 |
| global route overflow | 0 | 0, setup -0.205 ns and hold +0.038 ns after repair | route-2 |
| starting utilization | 45% | 45.06% | place-3 |
| aspect ratio | 1.4 | 2600.84 x 1857.76 um core (1.40) | place-3 |
| scan | 8 chains within 5% | 638 to 639 flops, 1 lockup latch | place-3 |
| synthesized cells | 114,000 (1.5 x 76,000) | 57,820 with LANES=1 | place-3 |
| RTL coverage, lines and branches | 90% | 99.3% and 98.2% | sign-off coverage check |
| mutants caught, all and control | 85% and 70% | 86.7% and 90% | sign-off mutants check |
| static IR drop per rail | 2% | not run (estimate 0.5% for the straps) | |
| setup and hold in both modes, routed | 0 violations | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact model and float64 reference (`model/`), the RTL (`rtl/`, one lane), unit benches against the model (`tests/units/`), the top-level testbench from the interface specification (`tb/`), sign-off's lock, design, bench, coverage and mutants checks, the four-state X-check, the scan shift simulation, constraints for both modes, the grade set-up script, and the flow through placement with its floorplan and scan check and the early sign-off run.

Open, each with its figure in `signoff/pending`: the clock tree's targets (3.5 ns insertion, 0.25 ns skew) and its routed measurement, detailed routing, ECO, finishing, hand-off views, power and IR, DRC and LVS, and a directed check of the scan capture rule. The run records in `runs/` give causes and next steps.

## Running it

The machine needs `signoff` (the project's sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: model tests and planted model faults, the X-check, sign-off's lock, design, bench, mutants and coverage, the flow through placement, the floorplan and scan check, the SDC derate check with its fault case, the scan procedure check and `signoff run --early` on the placed database |
| `make bench` | the ten top-level bench runs; `make bench-faults` the planted bench faults |
| `make units` | every unit bench against the model |
| `make model` | regenerates the numeric package and the test vectors from the model |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/riverain_dfe/` |
| `make cts route eco finish views` | the back-end stages (written, not closed) |
| `make signoff` | the whole flow to GDS and hand-off views, the project's own checks (clock report on the final database at ss and ff, floorplan and scan check, SDC derate check, X-check, scan shift simulation, scan procedure check) and the full sign-off run in both modes; `RECORD=1` writes the run's figures to `runs/signoff.csv` |
| `make check derate scan-procedures` | the floorplan and scan check, the SDC derate check and the scan procedure check on the placed database |

`build/` is where every result goes. It may be a link to a cache folder, and `make` rebuilds everything in it from committed files.

## Layout of the repository

- `doc/`: the plan (specification, arithmetic, budgets), the interface specification, integration notes and the design review record
- `rtl/`: SystemVerilog, one module per file; `dfe_numeric_pkg.sv` is generated by `model/gen_numeric_pkg.py`
- `model/`: the bit-exact model, float64 reference, direct solve and vector generator
- `tb/`, `tests/`: the top-level bench, unit benches, X-check, scan shift simulation, model tests, and the generated vectors in `tests/cases/`
- `constraints/`, `grade3/`, `flow/`: SDC by mode, the grade set-up script and the flow scripts
- `signoff/`: the locked limits, the sign-off configuration and the pending list
- `runs/`: the table of runs, records and the layout picture
