# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro. It captures a 1 ms snapshot of 2-bit complex baseband at
2.048 Msps, takes one 2,048-point transform of it per pass, and reads the
stored spectrum at a circular shift for each Doppler hypothesis, multiplies it
by the conjugate code spectrum and inverse-transforms the product. Two lanes
work in lockstep on pairs of hypotheses. Eight SRAMs hold the snapshot, the
code spectrum, the input spectrum and each lane's work buffer.

Two grades are shipped in the same pins and outline: release 1.1.1 at
106 MHz on `clk_acq` and release 1.2.2, a new implementation of the same RTL,
at 117 MHz. `views/` holds the views of release 1.2.2.

![Routed layout of release 1.2.2, g117-eco2-1](runs/release-1.2.2-route.png)

The specification is in `doc/plan.rst` (arithmetic, schedule, memories,
floorplan) and `doc/interface.rst` (ports, registers, formats, resets). The
review table is `doc/design_review.rst`, the verification plan
`doc/verification.rst` and the chip's use of the views `doc/handoff.rst`.

## Targets and results

Release 1.1.1's figures come from signoff-16, the whole sign-off run of
`signoff/acq-eco2.toml` on eco2-1, the database that `make eco2` built on
release 1.1's. Release 1.2.2's come from signoff-18, the whole sign-off run
of `signoff/acq-117-eco2.toml` on g117-eco2-1, which `make g117-eco2` built
on g117-6. The project's own checks are runs own-eco2 and own-g117-eco2. A
row that names another run says so. Both grades have the RTL of release
1.1.1, so their bench, coverage and mutants are the same.

| Target | Specification | Release 1.1.1, 106 MHz | Release 1.2.2, 117 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 checks, record 20 of 20 (signoff-17) | SIGNOFF PASS, 32 checks, record 20 of 20 (signoff-19) |
| `clk_acq` period | 9.43 ns, and 8.55 ns for the grade | 9.43 ns | 8.55 ns |
| Setup and hold, every mode and corner | slack ≥ 0 | +0.812 ns, +0.019 ns | +0.120 ns, +0.072 ns |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | none over | none over |
| Clock slew | 150 ps at typical | 46.3 ps | 130.6 ps |
| Power on the workload | at most 68.9 mW | 68.90 mW | 61.39 mW |
| Static IR drop | 3% per rail | 0.061% | 0.059% |
| Cells as placed, without fill | about 33,000 | 46,773, missed (42% over) | 47,651, missed (44% over) |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | capture + 32 prn_cycles ≤ 8,480,000 at 9.43 ns, ≤ 9,356,725 at 8.55 ns | 6,175,056 cycles, 58.2 ms | 6,186,016 cycles, 52.9 ms |
| Locked bench on the RTL and both netlists | every run passes bit for bit | 12 of 12 runs on the RTL, 24 of 24 on the netlists | 12 of 12 runs on the RTL, 24 of 24 on the netlists |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.82%, 99.60%; 30 of 30, 17 of 20 | the same RTL: 99.82%, 99.60%; 30 of 30, 17 of 20 |
| Equivalence, RTL against the final netlist | proved | both proved | both proved |
| Frozen | each ECO against the database it starts from: ports, pins, pin order, outline and placement | one tie cell added, 3 nets routed again, nothing removed, moved or resized against release 1.1 | one tie cell added, 2 nets routed again, nothing removed, moved or resized against release 1.2.1 |
| Routing, antennas, DRC, LVS | clean | clean | clean |
| SRAM DOUT capture, 2P macros | slack ≥ 0, capture registers within 150 ps of the clock pins | +0.948 ns, capture registers 24 ps before to 3 ps after the pins | +0.139 ns, capture registers 45 to 67 ps after the pins |
| SRAM clock pins against their pin registers | 150 ps | 24 ps | 116 ps |
| Slice registers | data net at most 150 um, registers fixed in their slices | 130.3 um, all fixed | 115.4 um, all fixed |
| Views against flat timing | outputs within 5 ps, inputs with the block's OCV, antenna figures on every pin | not written; release 1.1's views-5 at tag v1.1 | 0.9 ps nominal, 1.0 ps derated, inputs 0.1 ps, 213 of 213 (views-11) |
| Scan | 8 chains shift intact | 681, 6 x 682 and 34 flops | 681, 6 x 682 and 34 flops, in the grade's own order |
| Four-state reset | no unknown output after reset | none | none, at 8.55 ns |
| `make signoff` from an empty folder | SIGNOFF PASS for every level, figures within 2% of the record | SIGNOFF PASS for releases 1.0, 1.1 and 1.1.1, record 20 of 20 each, databases bit for bit (rebuild-7) | SIGNOFF PASS for releases 1.2.1 and 1.2.2, record 20 of 20 each, own checks and view check pass, databases bit for bit; 102 minutes on 15 threads for all five (rebuild-7, the tagged commit ae4c07b) |

Two lanes were kept because trial synthesis held about 33,900 cells (run
place-2), and the size is missed by the buffers, tie cells and hold cells
that placement, the clock tree and hold repair add (plan, section Cell
count). Sign-off's size check allows 1.5 times the specification's 33,000
synthesized cells, and both grades synthesize to 46,600 (size-1).

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size (two
lanes, eight SRAMs), the bench, coverage and mutants, the flow to GDS, the
slice registers through routing, the SRAM clock pins and read paths, the
record of sign-off figures (`runs/signoff.csv`), sign-off of releases 1.0,
1.1, 1.2.1, 1.1.1 and 1.2.2, the hand-off views of the latest release and
the views' test, the project's own checks, and the rebuild of all five
levels by one `make signoff` from an empty folder (rebuild-7). Releases 1.1.1 and 1.2.2 take
`hresetn` off the two status synchronizers, so that a read of `STATUS` right
after `hresetn` alone returns both bits (run record Release 1.1.1).

Open:

- The placed size misses the specification's about 33,000 cells by 42% and
  44% (table above).
- The views of release 1.1.1 are not written. `views/` holds those of
  release 1.2.2, and release 1.1's at tag v1.1 differ from release 1.1.1 in
  the netlist.
- Mutant survivors 100, 109 and 112 stand in sign-off's count. 112 (the peak
  clock enable stuck at 1) has the project's own check, `make
  peak-clock-check`, because sign-off's bench may not read inside `dut`.
- Release 1.1.1's worst hold slack is +0.019 ns at the fast corner, a small
  margin to hand over (`doc/handoff.rst`). Release 1.2.2's is +0.072 ns.
- The flops that the tree builder leaves on branch nets are moved in the
  repair stages, not in the tree stage.
- The ECO stages of releases 1.1, 1.1.1 and 1.2.2 route with the released
  nets held as obstructions, because the router stops on its own jogs when
  it reads them back (`runs/read-path-eco.rst`).

## Building and testing

The project needs these tools on the path: GNU Make, GNU patch, Python 3 with
pytest, Yosys with `read_slang`, OpenROAD (with its Python and OpenSTA),
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD platform files under
`$FLOW_HOME`, and `signoff`, the installed sign-off command. `signoff` is the
project's sign-off. Only its SIGNOFF PASS signs the design off.

The test command, which `.ci/run` calls, is `make ci`. It runs:

- `python3 -m pytest -q tests/test_model.py` (the model's own tests),
- `signoff run signoff/acq.toml --only lock,design,bench`, and the same for
  release 1.1 on its patched copy of the sources (`make eco-design`,
  `signoff/acq-eco1.toml`),
- `signoff run signoff/acq-eco2.toml --only
  lock,design,bench,coverage,mutants` on release 1.1.1's copy (`make
  eco2-design`), whose RTL both shipped grades have,
- the peak clock check on the same copy (`make peak-clock-check`), which
  stands in for a bench check of mutant 112 because sign-off's bench may not
  read inside `dut`. In run peak-2 (46 s) `test=small` with seeds 1 and 2
  passed on release 1.1's RTL and failed in both lanes with the enable stuck
  at 1,
- the bench of the 117 MHz grades on their own copies at 8.55 ns (`make
  g117-design` and `make g117-eco2-design`, then `signoff run
  signoff/acq-117.toml` and `signoff/acq-117-eco2.toml --only
  lock,design,bench`),
- the flow through detailed placement (`make place`),
- `signoff run signoff/acq.toml --early build/place/acq.odb` (`make early`),
- `scripts/check_floorplan.py` on the placed database (`make check-floorplan`).

`make signoff` rebuilds everything from a clean checkout and signs it off:
release 1.0 to its GDS (final-8) and the ECOs of releases 1.1 and 1.1.1 on 7
threads, and beside them the grade, its ECO of release 1.2.2 and the views
on 8 threads, which fills the machine's 15 cores. It runs the whole
`signoff run` of `signoff/acq.toml` on final-8, `signoff/acq-eco1.toml` and
`signoff/acq-eco2.toml` on the two ECOs' databases, `signoff/acq-117.toml`
on the grade's and `signoff/acq-117-eco2.toml` on its ECO's, each with the
project's own checks (`check_floorplan.py`, `check_slices.py`,
`clock_report.py`, `scan_shift.py`, `four_state.sh`), and
`scripts/check_views.py` on the views. Each level is a target of its own
(`signoff-acq`, `signoff-eco1`, `signoff-eco2`, `signoff-117`,
`signoff-117-eco2`). It takes hours and runs outside CI. Release 1.2.1's
sign-off reads release 1.1's database, so the grade's two sign-offs start
when the release lane has ended, on all 15 threads. rebuild-7 ran it in a
fresh clone of the tagged commit ae4c07b with an empty build folder and an
empty `HOME`: SIGNOFF PASS at all five levels with every record figure
within 2%, the own checks and the view check passing, and every database bit
for bit, in 102 minutes (run record Release 1.1.1).

Other targets: `make cases` writes the bench's cases from the model; `make
synth`, `make floorplan`, `make place` and so on to `make final` run the
stages of release 1.0, each saving a database under `build/`; `make eco`
runs the ECO of release 1.1 under `build/eco1/` and `make eco2` that of
release 1.1.1 under `build/eco2/`; `make g117` builds the grade under
`build/g117/` and `make g117-eco2` its ECO of release 1.2.2 under
`build/g117-eco2/`, and `make g117-place`, `g117-cts`, `g117-groute`
and `g117-route` stop on the way; `make g117-views` builds the grade, its ECO
and the views under `build/views` without copying them into `views/`. A stage runs again when the content of its
inputs changes. `build/` may be a link to a cache folder. `make views` writes
the hand-off views from the final database of release 1.2.2, tests them with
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
| 1.1.1 | 106 MHz, ECO of 1.1 on the status synchronizers | eco2-1 | SIGNOFF PASS, signoff-16; `--release` signoff-17 | `runs/release-1.1.1.rst` | v1.1.1 |
| 1.2.2 | 117 MHz, ECO of 1.2.1 on the status synchronizers | g117-eco2-1 | SIGNOFF PASS, signoff-18; `--release` signoff-19 | `runs/release-1.2.2.rst` | v1.2.2 |

`CHANGELOG.md` lists what each release contains. A change to a released
design is an ECO: a script on the released database, RTL or bench changes as
patches in `eco/` that make applies to a copy, and a sign-off configuration
of its own with the locked limits and a `[frozen]` table. The grade's period
and margins are in `g117/settings.tcl`, read after the release's by
`g117/stage.tcl`, which runs release 1.0's stage scripts with `g117/acq.sdc`
in place of `flow/acq.sdc`; its own stages are the clock tree
(`g117/cts.tcl`) and the repair stage (`g117/repair.tcl`).
