# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro at 106 MHz. It captures a 1 ms snapshot of 2-bit complex baseband
at 2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the code
spectrum, the input spectrum and each lane's work buffer.

![Placed layout, run place-2](runs/acq-place.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst` and the verification plan
`doc/verification.rst`.

## Targets and results

Figures come from commit c60b08b and the runs named beside them. Runs are
recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, bit for bit against the model | every run passes | 11 of 11 runs pass | signoff `--only lock,design,bench,coverage,mutants` in CI |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | 106,000 + 32 prn_cycles ≤ 8,480,000 | 106,000 + 32 × 189,656 = 6,174,992 (58.3 ms) | bench `test=workload` |
| Hypothesis pair | about 15,000 cycles | 13,399 cycles | bench `test=workload` |
| Capture | | 105,977 cycles | bench `test=workload` |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | signoff mutants |
| clk_acq at slow_1p08V_125C, OCV 5%, 0.28 ns | 9.43 ns, WNS ≥ -0.47 ns placed | WNS +0.091 ns, ideal clocks | place-2 |
| Outline | 1.6:1 at 54% starting utilization | core 2,658.24 x 1,663.20 um, 55.0% placed | place-2 |
| Butterfly loop | at most 8 cycles | 7 cycles | lane assertion in every bench run |
| Slice registers in their columns | data net at most 150 um | data registers within 8.84 um of their pins | place-2, `scripts/check_floorplan.py` |
| Layers | Metal1 to TopMetal1 | Metal1 to TopMetal1, grid straps on Metal5 and TopMetal1 | place-2 |
| Static IR drop | 3% per rail | not run yet | |
| Hold, routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, and the flow through
detailed placement on the designed floorplan at 9.43 ns.

Open: the clock tree, hold repair, routing, GDS and the whole sign-off run. The
design is not signed off. Items not yet met are listed in `signoff/pending`.

## Building and testing

The project needs the tools installed on the `chip` machine image: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit under `$PDK_ROOT`, and `signoff`, the installed sign-off command.
`signoff` is the project's sign-off. Only its SIGNOFF PASS signs the design
off.

The test command, which `.ci/run` calls, is `make ci`. It runs:

- `python3 -m pytest -q tests/test_model.py` (the model's own tests),
- `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants`,
- the flow through detailed placement (`make place`),
- `signoff run signoff/acq.toml --early build/place/acq.odb` (`make early`),
- `scripts/check_floorplan.py` on the placed database (`make check-floorplan`).

Other targets: `make cases` writes the bench's cases from the model, `make
synth`, `make floorplan` and `make place` run the flow stages, each saving a
database under `build/`. `build/` may be a link to a cache folder.
