# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro at 106 MHz. It captures a 1 ms snapshot of 2-bit complex baseband
at 2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the code
spectrum, the input spectrum and each lane's work buffer.

![Routed layout, run final-2](runs/acq-route.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst` and the verification plan
`doc/verification.rst`.

## Targets and results

The RTL is frozen from commit d84e63e on, with the outline below. Figures come
from the runs named beside them, each recorded in `runs/`. Run signoff-2 is the
whole sign-off run on final-2, the layout of the frozen RTL
(`runs/second-pass.rst`). Its verdict is SIGNOFF FAIL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, bit for bit against the model | every run passes | 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from four starts each | signoff-2 (bench, gatesim) |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | 106,000 + 32 prn_cycles ≤ 8,480,000 | 6,175,056 cycles (58.3 ms), prn_cycles 189,658 | signoff-2 (goals) |
| Hypothesis pair | about 15,000 cycles | 13,399 cycles | bench `test=workload` |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | signoff mutants, CI |
| clk_acq at 9.43 ns, slow_1p08V_125C, OCV 5%, 0.28 ns | setup slack ≥ 0 | -0.642 ns in the twiddle table decode, 13 endpoints | signoff-2 |
| Hold, every corner | slack ≥ 0 | +0.001 ns | signoff-2 |
| Placed timing | WNS ≥ -0.47 ns | +0.321 ns, ideal clocks | place-4 |
| Slew, capacitance, fanout | Liberty limits | one pin at 306.9 fF against 300 | signoff-2 |
| Outline | 1.6:1 at 54% starting utilization | core 2,658.24 x 1,663.20 um, die 2,678.40 x 1,685.88 um, 58.3% after routing | signoff-2 (placement, goals) |
| Butterfly loop | at most 8 cycles | 7 cycles | lane assertion in every bench run |
| Slice registers | data net at most 150 um, registers fixed in their columns | 57 um longest, all fixed at placement; some unfixed by repair after global route | `scripts/check_slices.py` on place-4 and final-2 |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1, supply pins on TopMetal1 | signoff-2 (routing) |
| Routing, antennas | no violation | none | signoff-2 |
| Static IR drop | 3% per rail | 0.07% | signoff-2 (ir), at 69.6 mW |
| LVS | clean | clean | signoff-2 |
| DRC, main deck | clean | 6 NW.b1 markers under the north macros' pin edges | signoff-2 |
| Equivalence | proved | final netlist equals the synthesized one; rtl check leaves 172 register names unmatched | signoff-2 |
| Scan | 8 chains, shift at 25 MHz | 7 chains of 672 to 673 flops on clk_acq and 23 on hclk shift intact, every synchronizer flop at 0 and 1 | `scripts/scan_shift.py` on final-2 |
| Four-state reset | no unknown output after reset | none on the RTL and on the synthesized netlist of final-2 | `scripts/four_state.sh` |

There is one level, so its flat timing is the level's own.

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, the flow to GDS on the
designed floorplan, and the project's own checks.

Open: the design is not signed off. `signoff/pending` lists each miss of
signoff-2 with its figure: setup in the twiddle table decode, one capacitance
pin, 172 register names in the rtl check, six NW.b1 markers, the record file,
and two of the project's own checks (SRAM clock pin skew and slice registers
unfixed by repair after global routing).

## Building and testing

The project needs these tools on the path: GNU Make, Python 3 with pytest,
Yosys with `read_slang`, OpenROAD (with its Python and OpenSTA), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2
kit under `$PDK_ROOT` with the OpenROAD platform files under `$FLOW_HOME`, and
`signoff`, the installed sign-off command. `signoff` is the project's sign-off.
Only its SIGNOFF PASS signs the design off.

The test command, which `.ci/run` calls, is `make ci`. It runs:

- `python3 -m pytest -q tests/test_model.py` (the model's own tests),
- `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants`,
- the flow through detailed placement (`make place`),
- `signoff run signoff/acq.toml --early build/place/acq.odb` (`make early`),
- `scripts/check_floorplan.py` on the placed database (`make check-floorplan`).

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole `signoff run signoff/acq.toml` with the project's own checks. It takes
hours and runs outside CI.

Other targets: `make cases` writes the bench's cases from the model, `make
synth`, `make floorplan` and `make place` run the flow stages, each saving a
database under `build/`. `build/` may be a link to a cache folder. `make
views` writes the hand-off views from the final database, tests them with
`scripts/check_views.py` and copies them into `views/`, where they are
committed. `make check-views` tests the committed ones. The chip's use of them
is in `doc/handoff.rst`.
