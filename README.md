# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro at 106 MHz. It captures a 1 ms snapshot of 2-bit complex baseband
at 2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the code
spectrum, the input spectrum and each lane's work buffer.

![Routed layout, run final-1](runs/acq-route.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst` and the verification plan
`doc/verification.rst`.

## Targets and results

The RTL is frozen from commit d84e63e on, with the outline below. Figures come
from the runs named beside them, each recorded in `runs/`. Run signoff-1 is the
first whole sign-off run, made on final-1 before the last RTL change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, bit for bit against the model | every run passes | 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from four starts each | signoff-1 (bench, gatesim) |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | 106,000 + 32 prn_cycles ≤ 8,480,000 | 106,000 + 32 × 189,656 = 6,174,992 (58.3 ms) | bench `test=workload` |
| Hypothesis pair | about 15,000 cycles | 13,399 cycles | bench `test=workload` |
| Capture | | 105,977 cycles | bench `test=workload` |
| Coverage | 90% lines and branches | 99.9% lines, 99.8% branches | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | signoff mutants, CI |
| clk_acq placed, slow_1p08V_125C, OCV 5%, 0.28 ns | WNS ≥ -0.47 ns | +0.091 ns, ideal clocks | place-2 |
| clk_acq signed off, setup | slack ≥ 0 at every corner | -1.096 ns in the capture unit (21 endpoints), fixed in the RTL since | signoff-1 |
| Hold, slow and fast | slack ≥ 0 | -0.122 ns and -0.050 ns on scan hops into lane 1 | signoff-1 |
| Outline | 1.6:1 at 54% starting utilization | core 2,658.24 x 1,663.20 um, die 2,678.40 x 1,685.88 um | place-2, frozen |
| Butterfly loop | at most 8 cycles | 7 cycles | lane assertion in every bench run |
| Slice registers in their columns | data net at most 150 um | data registers within 8.84 um of their pins, longest data net 57 um (pin-to-pin estimate) | place-2, `scripts/check_slices.py` |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1, grid on Metal1, Metal5 and TopMetal1 | final-1, signoff-1 (routing) |
| Routing | no violation | 0 router violations, 0 antenna violations, no open or short | final-1, signoff-1 |
| LVS | clean | Metal1 rails under every SRAM | signoff-1 |
| DRC | clean | not finished | signoff-1 |
| Static IR drop | 3% per rail | not measured, power stopped on a net-name fault | signoff-1 |
| Scan | 8 chains, shift at 25 MHz | 7 chains of 656 to 657 flops on clk_acq and 23 on hclk shift intact | `scripts/scan_shift.py` on place-3 |

There is one level, so its flat timing is the level's own.

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, the flow to GDS on the
designed floorplan, and the project's own checks.

Open: every failure of signoff-1, listed with its figure in `signoff/pending`.
The design is not signed off. The net-name faults behind the structure, equiv,
parasitics, power and ir failures are fixed in the final stage, and the capture
path in the RTL, but neither fix has been through a whole sign-off run. The
rails under the SRAMs, hold on the scan hops and the register names that the
rtl check needs are the next work.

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

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole `signoff run signoff/acq.toml` with the project's own checks. It takes
hours and runs outside CI.

Other targets: `make cases` writes the bench's cases from the model, `make
synth`, `make floorplan` and `make place` run the flow stages, each saving a
database under `build/`. `build/` may be a link to a cache folder.
