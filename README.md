# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro at 106 MHz. It captures a 1 ms snapshot of 2-bit complex baseband
at 2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the code
spectrum, the input spectrum and each lane's work buffer.

![Routed layout, run final-8](runs/acq-route.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst` and the verification plan
`doc/verification.rst`.

## Targets and results

The RTL was frozen at commit d84e63e with the outline below, and changed three
times since, each time for a sign-off finding (`doc/plan.rst`, RTL freeze).
The figures come from signoff-5, the whole sign-off run on final-8, the layout
that the flow of commit 87dbcee built (`runs/closure-2.rst`), unless the row
names another run. Its verdict is SIGNOFF PASS at level acq in both modes, and
`signoff/pending` holds no row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, bit for bit against the model | every run passes | 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from four starts each | signoff-5 (bench, gatesim) |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | 106,000 + 32 prn_cycles ≤ 8,480,000 | 6,175,056 cycles (58.3 ms), prn_cycles 189,658 | signoff-5 (goals) |
| Hypothesis pair | about 15,000 cycles | 13,399 cycles | signoff-5 (bench `test=workload`) |
| Coverage | 90% lines and branches | 99.82% lines, 99.60% branches | signoff-5 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | signoff-5 |
| clk_acq at 9.43 ns, slow_1p08V_125C, OCV 5%, 0.28 ns | setup slack ≥ 0 | +0.810 ns | signoff-5 |
| Hold, every mode and corner | slack ≥ 0 | +0.019 ns (fast, `u_lane1.u_specmul.spectrum_element[10]` to `u_spec0.rd_addr_q[9]`) | signoff-5 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | none over | signoff-5 |
| Clock slew | 150 ps at typical | 46.3 ps | signoff-5 |
| Outline | 1.6:1 at 54% starting utilization | core 2,658.24 x 1,663.20 um, die 2,678.40 x 1,685.88 um, 57.3% after routing | signoff-5 (placement, goals) |
| Cells as placed | about 45,000 (planned size) | 46,687 without fill | signoff-5 (placement) |
| Butterfly loop | at most 8 cycles | 7 cycles | lane assertion in every bench run |
| Slice registers | data net at most 150 um, registers fixed in their slices through routing | 130.3 um longest, all fixed | `scripts/check_slices.py` on final-8 and as a gate after every stage |
| SRAM clock pins against their pin registers | 150 ps | 24 ps worst | `scripts/clock_report.py` on final-8 |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1, supply pins on TopMetal1 | signoff-5 (routing) |
| Routing, antennas | no violation | none | signoff-5 |
| Static IR drop | 3% per rail | 0.061% at 68.9 mW, fed at the chip's TopMetal2 crossings | signoff-5 (power, ir) |
| LVS | clean | clean | signoff-5 |
| DRC, main deck | clean | clean | signoff-5 |
| Equivalence, RTL against final netlist | proved | both proved | signoff-5 (equiv, rtl) |
| Scan | 8 chains, shift at 25 MHz | 7 chains of 681 or 682 flops on clk_acq and 23 on hclk shift intact, every synchronizer flop at 0 and 1 | `scripts/scan_shift.py` on final-8 |
| Four-state reset | no unknown output after reset | none on the RTL and the synthesized netlist | `scripts/four_state.sh` on final-8's synthesis |

There is one level, so its flat timing is the level's own.

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, the flow to GDS with the
flow's timing within a few ps of sign-off's, the slice registers through
routing, the SRAM clock pins, the NWell spacing at the macros, the rtl check,
the record of sign-off figures (`runs/signoff.csv`), sign-off itself (SIGNOFF
PASS in signoff-5 on final-8), the hand-off views and their test, and the
project's own checks.

A clean rebuild from commit 87dbcee on 8 threads (run rebuild-1, `make views`
and then `make signoff` in a fresh clone) gave final-8's databases bit for bit
and the same views, and its whole sign-off run ended SIGNOFF PASS, with the
lock check not applicable in that folder (`runs/release-1.0.rst`).

Open:

- The worst hold slack is +0.019 ns at the fast corner, a small margin to hand
  over (`doc/handoff.rst`, Known limits).
- The flops that the tree builder leaves on branch nets are moved in the ECO
  stage, not in the tree stage.

## Release

Release 1.0 is final-8 with the views in `views/`, signed off by signoff-5,
and the release run signoff-6 (`--release`) passes on it too.
Its files, their sizes and SHA-256 sums, and how it was built are in
`runs/release-1.0.rst`. `CHANGELOG.md` lists what it contains.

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
is in `doc/handoff.rst`. `THREADS=N` in the environment sets the thread count
of the OpenROAD stages (8 by default). `scripts/feed_points.py` writes the
grid's feed points in `signoff/acq.feed.toml` from a final database, and is
run again by hand when the TopMetal1 grid changes.
