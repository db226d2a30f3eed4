# Fagersta-ACQ

Fagersta-ACQ is the GPS L1 C/A acquisition engine of the reference-station
receiver: an FFT-based parallel code-phase search, hardened as one flat IHP
SG13G2 macro at 106 MHz, and in release 1.2 at 117 MHz. It captures a 1 ms snapshot of 2-bit complex baseband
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

This table is that of release 1.0, the design as built by the flow. Release
1.1 changes only the AHB read path, as an ECO, and its own table is in the
section Release 1.1 below.

The RTL was frozen at commit d84e63e with the outline below, and changed three
times since, each time for a sign-off finding (`doc/plan.rst`, RTL freeze).
The figures come from signoff-5, the whole sign-off run on final-8, the layout
that the flow of commit 87dbcee built (`runs/closure-2.rst`), unless the row
names another run. Its verdict is SIGNOFF PASS at level acq in both modes, and
`signoff/pending` holds no row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, bit for bit against the model | every run passes | 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from four starts each | signoff-5 (bench, gatesim) |
| Search of 32 PRNs, ±6 kHz in 500 Hz steps | 106,000 + 32 prn_cycles ≤ 8,480,000 | 6,175,056 cycles (58.2 ms), prn_cycles 189,658 | signoff-5 (goals) |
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

A rebuild from commit 87dbcee on 8 threads (run rebuild-1, `make views` and
then `make signoff` in a fresh clone whose build folder already held an empty
`build/views`) gave final-8's databases bit for bit and the same views, and
its whole sign-off run ended SIGNOFF PASS, with the lock check not applicable
in that folder (`runs/release-1.0.rst`). On that commit's Makefile, `make
views` in an empty build folder stops at the LEF rule. Release 1.1 fixed the
rule, and run rebuild-2 built final-8 again bit for bit from an empty folder.

Release 1.1 closed the three limits of the views that release 1.0 handed
over: `hrdata` hold, the input arcs without OCV and the LEF without antenna
figures (section Release 1.1).

Open:

- The worst hold slack is +0.019 ns at the fast corner, a small margin to hand
  over (`doc/handoff.rst`, Known limits). The ECO did not touch that path.
- The flops that the tree builder leaves on branch nets are moved in the
  repair stage of release 1.0 (`flow/eco.tcl`), not in the tree stage.
- The ECO stage routes with the released nets held as obstructions, because
  the router stops on its own jogs when it reads them back
  (`runs/read-path-eco.rst`). The new cells' nets and their neighbours are
  routed and checked, but the router did not see the held nets as nets.

## Releases

Release 1.0 is final-8, signed off by signoff-5, and the release run
signoff-6 (`--release`) passes on it too. How it was built is in
`runs/release-1.0.rst`.

Release 1.1 is an ECO on final-8. Its record is `runs/release-1.1.rst`, and
its views are in the tag v1.1.

Release 1.2 is the 117 MHz grade of release 1.1, a new implementation in the
same pins and outline, and the latest release, so `views/` holds its views.
It is not signed off: two faults of its routing stay open in
`signoff/pending`.
Its record is `runs/release-1.2.rst`, and `CHANGELOG.md` lists what each
release contains.

## Release 1.1

The AHB slave reads its data from a register. The read word is selected in
the address phase from the registers' next state and loaded at its end, so
`hrdata` leaves from one flop and the views' `hrdata` arcs agree with flat
timing. The views also carry the block's 5% OCV in their input constraint
arcs and antenna figures on every LEF signal pin. A status change now takes
up to four `hclk` cycles to reach a read, one more than in release 1.0.

The RTL and bench changes are the patches in `eco/`, applied by make to a
copy of `rtl/`, `tb/` and `design.json`. `make eco` starts from final-8 and
changes only the read path (`flow/eco1.py`): it copies the fan-in cones of
the 14 new registers from the synthesized patched RTL, removes the three
read-select registers and the gates left without loads, joins scan chain 7
across them and appends the new registers, clocks them from two leaf buffers
of their own, places the new cells with every other cell locked, repairs
what it touched, and routes the changed nets with the released wires held
in place. Its sign-off configuration is `signoff/acq-eco1.toml`, with the
locked limits and a `[frozen]` table against final-8.

The figures come from signoff-7, the whole sign-off run of
`signoff/acq-eco1.toml` (`-j 12 --record`) on eco1-e, the database that `make
eco` of commit 477026a built, unless the row names another run. Its verdict
is SIGNOFF PASS in both modes, and `signoff/pending` holds no row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks | signoff-7 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 32 checks, record 20 of 20 | signoff-8 |
| Locked bench on the patched RTL and both netlists | every run passes bit for bit | 12 of 12 runs on the RTL, 24 of 24 on the synthesized and final netlists | signoff-7 (bench, gatesim) |
| STATUS lag (E3) | at most four `hclk` cycles from the bit's change in `clk_acq`, seen to fail at three | 4 cycles at every rise and fall, fails when held to three (3 on the RTL of release 1.0) | bench run `test=status_lag` in eco-rtl-5 |
| Coverage and mutants on the patched RTL | 90%; 26 of 30, 14 of 20 | 99.82% lines, 99.60% branches; 30 of 30, 17 of 20 | signoff-7 |
| Equivalence, RTL against the final netlist | proved | both proved | signoff-7 (equiv, rtl) |
| Frozen against final-8 | ports, pins, pin order, outline and placement unchanged | unchanged but the 28 removed cells listed | signoff-7 (frozen) |
| Cells moved and resized | 0 | 0 and 0 | signoff-7 (goals) |
| Cells added | at most 113 | 111 | signoff-7 (goals) |
| Cells removed | at most 28 | 28 | signoff-7 (goals) |
| Nets rerouted | at most 221 | 219 | signoff-7 (goals) |
| Clock fanout and slew (E1) | fanout 8, 150 ps at typical | none over, 46.3 ps | signoff-7 |
| Mean `hclk` arrival | moves little | 0.374 ns slow, 0.157 ns fast (0.351 and 0.146 ns in release 1.0) | signoff-7, signoff-5 |
| Setup and hold, every mode and corner | slack ≥ 0 | +0.812 ns, +0.019 ns | signoff-7 |
| `hrdata` arcs against flat timing | within 5 ps, setup and hold, both corners | all outputs within 1.4 ps nominal and 1.5 ps derated (`hrdata` hold 971.8 ps off in release 1.0) | views-5 |
| Input checks of the Liberty views | carry the block's OCV | derated inputs within 0.1 ps of flat timing (213.7 ps off in release 1.0) | views-5 |
| Antenna figures in the LEF | every signal pin, equal to the database's | 213 of 213 | views-5 |
| Chain 7 (E2) | 23 less 3 plus the new flops | 34 flops, all eight chains shift intact | `scripts/scan_shift.py` on eco1-e |
| Slice registers, SRAM clock pins | 150 um, 150 ps | 130.3 um, 24 ps | `check_slices.py`, `clock_report.py` on eco1-e |
| Routing, antennas, DRC, LVS | clean | clean | signoff-7 |
| Static IR drop | 3% per rail | 0.061% at 68.9 mW | signoff-7 |
| `make signoff` from an empty build folder | SIGNOFF PASS for the ECO, figures within 2% of the record | SIGNOFF PASS for the ECO (31 checks) and for release 1.0 on final-8 (29 checks), record 20 of 20 each; every database and view equal bit for bit but the GDS time stamps and SPEF dates | rebuild-2 |

## Release 1.2

Release 1.2 is the 117 MHz grade of release 1.1: the same RTL, pins and
outline, with `clk_acq` at 8.55 ns, built again from synthesis. It matches
release 1.1 in pins and footprint only, so the chip redoes its clock
balance, the `rst_acq_n` bound, scan patterns, antenna check and timing
(`doc/handoff.rst`). The grade's period and margins are in
`g117/settings.tcl`, read after the release's by `g117/stage.tcl`, which
runs release 1.0's stage scripts with `g117/acq.sdc` in place of
`flow/acq.sdc`. Its own stage is the clock tree (`g117/cts.tcl`), which
builds the tree of sg13g2_buf_8 and sg13g2_buf_4 and clocks each SRAM about
0.1 ns ahead of its capture registers. `make g117` builds it in
`build/g117`. Its sign-off configuration is `signoff/acq-117.toml`, with
the locked limits of the grade and a `[frozen]` table against release 1.1.

Release 1.2 is not signed off. The figures come from signoff-9, the whole
sign-off run of `signoff/acq-117.toml` (`-j 10 --record`) on g117-3, the
database that `make g117` builds, unless the row names another run. It
failed on one TopMetal1 spacing fault (routing and DRC) and the slew of one
net (electrical), which stay open in `signoff/pending`. Seven tries to route
the two nets again on the routed database each traded a fault for a short to
a net that the router held out of sight (`runs/release-1.2.rst`, Routing
fix).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of the grade | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed; routing, DRC and electrical failed, each in `signoff/pending` | signoff-9 |
| Release bars | SIGNOFF PASS with `--release` | not run, with items open | |
| Routing and DRC | clean | 1 TopMetal1 spacing fault (TM1.b) at 1403.66, 707.07 um | signoff-9 |
| Slew, capacitance, fanout | within Liberty's limits | 2.603 ns of slew at one register against 2.507 ns at slow | signoff-9 |
| `clk_acq` period | 8.55 ns | 8.55 ns, setup +0.099 ns and hold +0.075 ns in every mode and corner | signoff-9 |
| Longest `set_max_delay` | 8.55 ns | 8.55 ns | signoff-9 (sdc) |
| Power on the workload | at most 68.9 mW | 61.34 mW (68.90 mW in release 1.1 at 9.43 ns) | signoff-9 |
| Search of 32 PRNs | 116,960 + 32 prn_cycles ≤ 9,356,725 | 6,186,016 cycles (52.9 ms), prn_cycles 189,658 | signoff-9 (goals) |
| SRAM read paths (G1) | capture registers up to about 0.1 ns after the clock pins, within 150 ps | 2P macros +48 to +59 ps (mean), worst DOUT slack +0.137 ns (paths-4) | `clock_report.py` on g117-3, paths-4 |
| Clock tree | fanout 8, 150 ps at typical | none over, 106.5 ps | signoff-9 |
| Frozen against release 1.1 | ports, pins, pin order, outline | unchanged | signoff-9 (frozen) |
| Releases 1.0 and 1.1 still pass | SIGNOFF PASS | acq on final-8 (rebuild-3), acq-eco1 on the ECO database, 31 checks (signoff-12) | rebuild-3, signoff-12 |
| Locked bench on the RTL and both netlists | every run passes bit for bit | 12 of 12 runs on the RTL, 24 of 24 on the netlists | signoff-9 (bench, gatesim) |
| Equivalence, RTL against the final netlist | proved | both proved | signoff-9 (equiv, rtl) |
| Antennas, LVS | clean | clean | signoff-9 |
| Static IR drop | 3% per rail | 0.058% (0.698 mV) | signoff-9 |
| Views at 8.55 ns (G2, G4) | outputs within 5 ps of flat timing, inputs with the block's OCV, antenna figures on every pin | outputs within 1.0 ps nominal and 1.1 ps derated, inputs within 0.1 ps, 213 of 213 pins | views-9 |
| Own checks | pass | scan chains 681, 6 x 682 and 34 shift intact; SRAM clock pins within 116 ps; slice nets up to 115.9 um; four-state at 8.55 ns | own-117 |
| Releases 1.0 and 1.1 unchanged (G3) | final-8 and the ECO database bit for bit from an empty folder | final-8 and the ECO databases bit for bit and SIGNOFF PASS acq (29 checks) from commit 1f4c783, the grade bit for bit up to its repair stage; one `make signoff` over all three from an empty folder not run | rebuild-3 |

## Building and testing

The project needs these tools on the path: GNU Make, GNU patch, Python 3 with pytest,
Yosys with `read_slang`, OpenROAD (with its Python and OpenSTA), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the IHP SG13G2
kit under `$PDK_ROOT` with the OpenROAD platform files under `$FLOW_HOME`, and
`signoff`, the installed sign-off command. `signoff` is the project's sign-off.
Only its SIGNOFF PASS signs the design off.

The test command, which `.ci/run` calls, is `make ci`. It runs:

- `python3 -m pytest -q tests/test_model.py` (the model's own tests),
- `signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants`,
- the same for release 1.1 on the patched copy of the sources
  (`make eco-design`, then `signoff run signoff/acq-eco1.toml --only
  lock,design,bench,coverage,mutants`),
- the peak clock check on the same copy (`make peak-clock-check`), which
  stands in for a bench check of mutant 112 because sign-off's bench may not
  read inside `dut`. In run peak-2 (46 s) `test=small` with seeds 1 and 2
  passed on the RTL and failed in both lanes with the enable stuck at 1,
- the grade's bench on its own copy of the sources at 8.55 ns (`make
  g117-design`, then `signoff run signoff/acq-117.toml --only
  lock,design,bench`). Its RTL is release 1.1's, whose coverage and mutants
  run above,
- the flow through detailed placement (`make place`),
- `signoff run signoff/acq.toml --early build/place/acq.odb` (`make early`),
- `scripts/check_floorplan.py` on the placed database (`make check-floorplan`).

`make signoff` rebuilds everything from a clean checkout: release 1.0 to
its GDS (final-8), the ECO of release 1.1, the grade of release 1.2 and its
views. It runs the whole `signoff run` of `signoff/acq.toml` on final-8,
`signoff/acq-eco1.toml` on the ECO's database and `signoff/acq-117.toml` on
the grade's, each with the project's own checks, and
`scripts/check_views.py` on the views. Each level is a target of its own
(`signoff-acq`, `signoff-eco1`, `signoff-117`), so `make -j 3 signoff` runs
the chains side by side. It takes hours and runs outside CI (run times in the
record of each release).

Other targets: `make cases` writes the bench's cases from the model, `make
synth`, `make floorplan`, `make place` and so on to `make final` run the flow
stages of release 1.0, each saving a database under `build/`, and `make eco`
runs the ECO of release 1.1 under `build/eco1/`. `make g117` builds the
grade of release 1.2 under `build/g117/`, and `make g117-place`,
`g117-cts`, `g117-groute` and `g117-route` stop on the way. `build/` may be
a link to a cache folder. `make views` writes the hand-off views from the
grade's final database, tests them with `scripts/check_views.py` and copies them into
`views/`, where they are committed. `make check-views` tests the committed ones. The chip's use of them
is in `doc/handoff.rst`. `THREADS=N` in the environment sets the thread count
of the OpenROAD stages (8 by default). `scripts/feed_points.py` writes the
grid's feed points in `signoff/acq.feed.toml` from a final database, and is
run again by hand when the TopMetal1 grid changes.
