# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro. It captures a 1 ms snapshot of 2-bit complex baseband at
2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the
code spectrum, the input spectrum and each lane's work buffer.

Two grades are shipped in the same pins and outline: release 1.1 at 106 MHz
on `clk_acq` and release 1.2.1, a new implementation of the same RTL, at
117 MHz. `views/` holds the views of release 1.2.1.

![Routed layout of release 1.2.1, g117-6](runs/release-1.2.1-route.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst`, the verification plan
`doc/verification.rst` and the chip's use of the views `doc/handoff.rst`.

## Targets and results

Release 1.1's figures come from signoff-7, the whole sign-off run of
`signoff/acq-eco1.toml` on eco1-e at commit c964c61. Release
1.2.1's come from signoff-14, the whole sign-off run of
`signoff/acq-117.toml` on g117-6, the database that `make g117` of commit
af02de5 built (runs repair-9 and clock-3). A row that names another run says
so.
Both grades have the RTL of release 1.1, so their bench, coverage and
mutants are the same.

| Target | Specification | Release 1.1, 106 MHz | Release 1.2.1, 117 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 32 checks, record 20 of 20 (signoff-8) | SIGNOFF PASS, 32 checks, record 20 of 20 (signoff-15) |
| `clk_acq` period | 9.43 ns, and 8.55 ns for the grade | 9.43 ns | 8.55 ns |
| Setup and hold, every mode and corner | slack ≥ 0 | +0.812 ns, +0.019 ns | +0.120 ns, +0.072 ns |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | none over | none over |
| Clock slew | 150 ps at typical | 46.3 ps | 130.6 ps |
| Power on the workload | at most 68.9 mW | 68.90 mW | 61.39 mW |
| Static IR drop | 3% per rail | 0.061% | 0.059% |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | capture + 32 prn_cycles ≤ 8,480,000 at 9.43 ns, ≤ 9,356,725 at 8.55 ns | 6,175,056 cycles, 58.2 ms | 6,186,016 cycles, 52.9 ms |
| Locked bench on the RTL and both netlists | every run passes bit for bit | 12 of 12 runs on the RTL, 24 of 24 on the netlists | 12 of 12 runs on the RTL, 24 of 24 on the netlists |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.82%, 99.60%; 30 of 30, 17 of 20 | the same RTL: 99.82%, 99.60%; 30 of 30, 17 of 20 |
| Equivalence, RTL against the final netlist | proved | both proved | both proved |
| Frozen | the ECO against final-8, the grade against release 1.1's ports, pins, pin order and outline | unchanged but the 28 removed cells listed | unchanged against release 1.1 |
| Routing, antennas, DRC, LVS | clean | clean | clean |
| SRAM DOUT capture, 2P macros | slack ≥ 0, capture registers within 150 ps of the clock pins | +0.943 ns (final-8, whose read paths the ECO kept) | +0.139 ns, capture registers 45 to 67 ps after the pins (paths-6, own-g117-6) |
| SRAM clock pins against their pin registers | 150 ps | 24 ps | 116 ps (own-g117-6) |
| Slice registers | data net at most 150 um, registers fixed in their slices | 130.3 um, all fixed | 115.4 um, all fixed (own-g117-6) |
| Views against flat timing | outputs within 5 ps, inputs with the block's OCV, antenna figures on every pin | 1.4 ps nominal, 1.5 ps derated, inputs 0.1 ps, 213 of 213 (views-5) | 0.9 ps nominal, 1.0 ps derated, inputs 0.1 ps, 213 of 213 (views-10) |
| Scan | 8 chains shift intact | 681, 6 x 682 and 34 flops | 681, 6 x 682 and 34 flops, stitched again (own-g117-6) |
| Four-state reset | no unknown output after reset | none | none, at 8.55 ns (own-g117-6) |
| `make signoff` from an empty folder | SIGNOFF PASS for every level, figures within 2% of the record | SIGNOFF PASS for releases 1.0 and 1.1, record 20 of 20 each, databases bit for bit (rebuild-5) | SIGNOFF PASS, record 20 of 20, own checks and view check pass, database bit for bit; 187 minutes on 15 threads for all three (rebuild-5, commit 0d38425) |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, the flow to GDS, the
slice registers through routing, the SRAM clock pins and read paths, the
record of sign-off figures (`runs/signoff.csv`), sign-off of releases 1.0,
1.1 and 1.2.1, their hand-off views and the views' test, the project's
own checks, and the rebuild of all three levels by one `make signoff` from
an empty folder (rebuild-5). Release 1.2.1 closed the two routing faults of release 1.2 in
the grade's own repair stage: the TopMetal1 tracks at the layer's real pitch
ended the spacing fault, and a repair on the last global route with
capacitance fitted to the extraction buffered the long nets of weak drivers.
A gate after the last route stops the flow on any slew, capacitance or
fanout violation, and an ECO stage holds the clock pins to 150 ps at the
typical corner (run record Release 1.2.1).

Open:

- rebuild-5, the one `make signoff` from an empty folder that ended in all
  three verdicts, ran at commit 0d38425, one commit after the tag v1.2.1,
  which changes only the order of the targets in `make signoff`. At the
  tagged commit a whole `make signoff` was not run.
- Mutant survivors 100, 109 and 112 stand in sign-off's count. 112 (the peak
  clock enable stuck at 1) has the project's own check, `make
  peak-clock-check`, because sign-off's bench may not read inside `dut`.
- Release 1.1's worst hold slack is +0.019 ns at the fast corner, a small
  margin to hand over (`doc/handoff.rst`). Release 1.2.1's is +0.072 ns.
- The flops that the tree builder leaves on branch nets are moved in the
  repair stages, not in the tree stage.
- Release 1.1's ECO routes with the released nets held as obstructions,
  because the router stops on its own jogs when it reads them back
  (`runs/read-path-eco.rst`).

## Building and testing

The project needs these tools on the path: GNU Make, GNU patch, Python 3 with
pytest, Yosys with `read_slang`, OpenROAD (with its Python and OpenSTA),
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD platform files under
`$FLOW_HOME`, and `signoff`, the installed sign-off command. `signoff` is the
project's sign-off. Only its SIGNOFF PASS signs the design off.

The test command, which `.ci/run` calls, is `make ci`. It runs:

- `python3 -m pytest -q tests/test_model.py` (the model's own tests),
- `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants`,
- the same for release 1.1 on the patched copy of the sources (`make
  eco-design`, then `signoff run signoff/acq-eco1.toml --only
  lock,design,bench,coverage,mutants`),
- the peak clock check on the same copy (`make peak-clock-check`), which
  stands in for a bench check of mutant 112 because sign-off's bench may not
  read inside `dut`. In run peak-2 (46 s) `test=small` with seeds 1 and 2
  passed on the RTL and failed in both lanes with the enable stuck at 1,
- the grade's bench on its own copy of the sources at 8.55 ns (`make
  g117-design`, then `signoff run signoff/acq-117.toml --only
  lock,design,bench`),
- the flow through detailed placement (`make place`),
- `signoff run signoff/acq.toml --early build/place/acq.odb` (`make early`),
- `scripts/check_floorplan.py` on the placed database (`make check-floorplan`).

`make signoff` rebuilds everything from a clean checkout and signs it off:
release 1.0 to its GDS (final-8) and the ECO of release 1.1 on 7 threads,
and beside them the grade and its views on 8 threads, which fills the
machine's 15 cores. It runs the whole `signoff run` of `signoff/acq.toml` on
final-8, `signoff/acq-eco1.toml` on the ECO's database and
`signoff/acq-117.toml` on the grade's, each with the project's own checks
(`check_floorplan.py`, `check_slices.py`, `clock_report.py`, `scan_shift.py`,
`four_state.sh`), and `scripts/check_views.py` on the views. Each level is a
target of its own (`signoff-acq`, `signoff-eco1`, `signoff-117`). It takes
hours and runs outside CI. The grade's sign-off reads the ECO's database, so
it starts when the release lane has ended, on all 15 threads. rebuild-5 ran
it in a fresh clone of commit 0d38425 with an empty build folder and an empty
`HOME`: SIGNOFF PASS acq, acq-eco1 and acq-117 with every record figure
within 2%, the own checks and the view check passing, final-8, the release
1.1 database and the grade's database bit for bit, in 187 minutes (run
record Release 1.2.1).

Other targets: `make cases` writes the bench's cases from the model; `make
synth`, `make floorplan`, `make place` and so on to `make final` run the
stages of release 1.0, each saving a database under `build/`; `make eco`
runs the ECO of release 1.1 under `build/eco1/`; `make g117` builds the
grade under `build/g117/`, and `make g117-place`, `g117-cts`, `g117-groute`
and `g117-route` stop on the way; `make g117-views` builds the grade and
its views under `build/views` without copying them into `views/`. A stage runs again when the content of its
inputs changes. `build/` may be a link to a cache folder. `make views` writes
the hand-off views from the grade's final database, tests them with
`scripts/check_views.py` and copies them into `views/`, where they are
committed; `make check-views` tests the committed ones. `THREADS=N` sets the
thread count of the OpenROAD stages (8 by default); the databases do not
depend on it. `scripts/feed_points.py` writes the grid's feed points in
`signoff/acq.feed.toml` from a final database, and is run again by hand when
the TopMetal1 grid changes.

## Releases

| Release | Clock | Database | Sign-off | Record | Tag |
|---|---|---|---|---|---|
| 1.0 | 106 MHz | final-8 | SIGNOFF PASS, signoff-5; `--release` signoff-6 | `runs/release-1.0.rst` | v1.0 |
| 1.1 | 106 MHz, ECO of 1.0 on the AHB read path | eco1-e | SIGNOFF PASS, signoff-7; `--release` signoff-8 | `runs/release-1.1.rst` | v1.1 |
| 1.2 | 117 MHz, new implementation of 1.1 | g117-3 | not signed off, two routing faults (signoff-9) | `runs/release-1.2.rst` | v1.2 |
| 1.2.1 | 117 MHz, 1.2 with its repair stage fixed | g117-6 | SIGNOFF PASS, signoff-14; `--release` signoff-15 | `runs/release-1.2.1.rst` | v1.2.1 |

`CHANGELOG.md` lists what each release contains. A change to a released
design is an ECO: a script on the released database, RTL or bench changes as
patches in `eco/` that make applies to a copy, and a sign-off configuration
of its own with the locked limits and a `[frozen]` table. The grade's period
and margins are in `g117/settings.tcl`, read after the release's by
`g117/stage.tcl`, which runs release 1.0's stage scripts with `g117/acq.sdc`
in place of `flow/acq.sdc`; its own stages are the clock tree
(`g117/cts.tcl`) and the repair stage (`g117/repair.tcl`).
