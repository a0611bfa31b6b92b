# Nagoya-BPS

Nagoya-BPS is the dual-DMD bit-plane co-scheduler of one color channel in a
dual-modulation cinema projector formatter. It takes linear 16-bit target
pixels two per clock, picks a premodulator level and a primary code for each
pixel, turns the codes into bit planes for the two DMDs, and streams them one
line deep to the formatter's DRAM writer. It is one flat block, `nagoya_bps`,
in sky130hd with seven sky130 SRAM macros, at 75 MHz under the long-life
grade (ss, 1.60 V, 100 C, 6% aging on cell delays).

<img src="runs/r44_final.png" alt="Final layout of r44, met2 to met5" width="480">

**Release 1.6 is commit `21d4075`. Sign-off gives SIGNOFF PASS, but the
block is not signed off**, because one of the project's own checks still
fails. Its `make signoff` from a clean checkout is run r44
(runs/r44_release.rst), in which the machine's `signoff` command passed
all 28 checks that apply. The clock-route report finds 200 trunk segments
off met4 and met5, and that miss stands in `signoff/pending` with the
attempts made. Releases 1.0 (`64ee947`, r28), 1.1 (`52ff48b`, r31), 1.2
(`f7fecc0`, r32), 1.3 (`e5f8d8e`, r34), 1.4 (`1a42231`, r36) and 1.5
(`627e9ee`, r41) are superseded. The release note is doc/release.rst.

## Targets and results

Every figure is from r44, `make signoff` from a clean checkout of
`21d4075` at 8 threads, at the slow corner with aging and extracted
parasitics unless stated.

| Target | Limit | Result (r44, `21d4075`) | Check |
|---|---|---|---|
| core_clk | 75 MHz (13.333 ns) | setup +0.554 ns, worst over both modes and three corners, from `pix_sof` (SRAM paths are estimates, typical-only views) | sign-off `slack` |
| Hold | 0.05 ns uncertainty, and the flow's 0.05 ns margin | +0.058 ns, a transposer register fed by a plane-buffer capture register, at the fast corner in both modes | sign-off `slack` |
| Transition, load | 0.75 ns, Liberty limits | met: every pin within its limits | sign-off `electrical` |
| Clock transition | 0.5 ns at ss; 150 ps at tt | met: 0.448 ns at worst, at a matching buffer's input, none over; within 150 ps at tt | `make clock_latency_routed`; sign-off `clocks` |
| Throughput | at least 1.98 pixels per cycle | 2.000 (bench workload run) | sign-off `goals` |
| Latency, pixel to code pair | at most 11 cycles | 10 cycles on all 6,149 probed pairs | `make latency_probe` |
| Size | about 35,000 cells, at most 70,000 | 27,494 in the flat netlist; 26,150 counted by sign-off | sign-off `size` |
| Starting utilization | 46% | 46.00% of the core | `make check_floorplan` |
| Outline | 1.5:1 rectangle, die at most 4.60 mm2 | 2,601.30 x 1,738.08 um (1.497), 4.521 mm2 | sign-off `goals` |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.392 ns, skew 0.549 ns; at most six stages | `make clock_latency_routed` |
| Static IR drop | 2.5% per rail (1.0% taken by the block) | 0.45% (8.03 mV) on VPWR, 0.43% on VGND | sign-off `ir` |
| Signal layers | met1 to met4 | met: no signal net above met4 | `make signal_layers` |
| Clock trunk | met4 and met5, twice minimum width | **miss**: 200 of 3,919 trunk segments off met4 and met5 (200 of 3,904 in r41) | `make clock_routes` |
| Routing, DRC, LVS, antenna | clean | 0 router violations; DRC and LVS clean (SRAMs as black boxes, density not checked); antenna clean, with no gate area on the diode in the grade's cell view (release 1.5 had four nets over on its GDS) | sign-off |
| Reset check | no unknown control output after reset | no unknown control output | `make fourstate_check` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors are equivalent at the specified clocks (doc/verification.rst) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.7% and 99.0% | sign-off `coverage` |
| Scan shift | every chain | 9 chains pass on the final netlist | `make scan_shift_final` |
| Gate-level simulation | every bench run | 20 of 20 on the synthesized and the final netlist | sign-off `gatesim` |
| Power | estimate | 91.1 mW (61.3 mW in the SRAMs, from the specification's macro powers) | sign-off `power` |

## What is closed and what is open

New in release 1.6:

- The antenna check and repair no longer take the diode for a gate. The
  kit's cell LEF gives the antenna diode's pin a gate area equal to its
  diffusion, and OpenROAD counted it, so a net with one small gate and one
  diode was judged at about a quarter of its ratio. Release 1.5 had four nets over
  the limit on its GDS (up to 7,222 against 5,582) that no check saw. The
  grade's cell LEF copy has no gate area on the diode (`d14cef4`), and
  with it check_antennas gives the four GDS figures within 0.7% on release
  1.5's layout. The route stage now places 3,810 diodes where it placed
  2,656, and sign-off's antenna check passes on the new view
  (runs/r42_antenna_diodes.rst).
- The ECO stage gives a gate pin still over a ratio as many diodes as bring
  it within 90% of its limit, not one (`21d4075`).
- The ECO stage ran a hold round in the release run: four delay cells took
  hold from +0.028 ns to +0.058 ns with no router marker.

Closed in release 1.5: the SRAM write enables (`dfd8bf1`) and the ECO
margins. Closed in earlier releases: every sign-off check, the clock transition,
the riser and both spine halves on met4 and met5 (r36), the SRAM read-data
load and address-pin transition, the `record` check, the outline goal, the
IR-drop share, the weight table at one candidate, and the hand-off views
with an aged timing model.

Open, one own check in `signoff/pending`:

- Clock trunk layers. Three attempts steered the router. The fourth drew
  the trunk by script and left 35 of 2,358 segments off the rule at its
  first detailed route (r29), but its route stage failed in the trim's
  redraw. The fifth routed the trunk nets first, alone, with met4 and
  met5 as the only routing layers, and that pass left every trunk segment
  on the rule (r38). The main detailed route then routed much of the trunk
  again with every layer open (155 segments off the rule), and the stage
  stopped in its trim on the clock pin's net (runs/r38_trunk_first_two_sessions.rst).
  The sixth closes met1 to met3 to the trunk outside 3 um windows round
  its pins, which left 1 of 3,568 segments off the rule and no router
  violation, and holds the trunk's place with obstructions while the
  signal nets are routed. Its first run had not reached a routed database
  (runs/r39_trunk_windows.rst), and its scripts are not in this
  repository. None of these is in the release flow.

Hold carries its margin by 8 ps after an ECO round of four delay cells,
and it rests on the extraction of this one route. An ECO round that must
add tens of delay cells does not yet land: with the margin raised to
0.10 ns on r40's database, 72 delay cells and 142 nets left the held
routing session with 30 markers on met1, and such a round is dropped
(runs/r40_write_enable.rst). The ECO stage's diode count has run only on
release 1.5's database read with the new cell view, where its round of 507
diodes left no pin over a ratio but one router marker, and was dropped. A
pin on a trunk net cannot be mended by an ECO round, and an SRAM input is
judged with the grade's 0.06 um2 of gate area rather than the macro's own
gates (runs/r42_antenna_diodes.rst).

The power grid stage leaves 30 ties on VGND without a via (PDN-0110, 24
from met4 to met5 and 6 from met1 to met4). The island macros' halo edges
fall just inside a VGND met5 strap and a met1 rail, so the met4 straps that
stop there lose one tie each. Sign-off's grid and IR-drop checks pass
(doc/design_review.rst, R7).

SRAM timing rests on typical-only Liberty views, so every SRAM figure is an
estimate. The ECO stage repairs slew only by sizing up a driver, and it does
not release the neighbours of a router marker.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `nagoya_bps.v` is the top |
| `tb/` | the self-checking testbench and the project's own check benches; `tb/models/` holds quiet simulation models of the SRAM macros and the clock gate cell |
| `model/` | the reference model |
| `tests/cases/` | directed solver cases and their generator |
| `constraints/` | SDC by mode (`func`, `shift`), the grade's timing part, and the implementation SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the views read-back |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, verification plan, integration notes, release note |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
git, and the sky130A kit under `$PDK_ROOT` with its SRAM macros. The GDS
stage runs `flow/gds.py` with the Python that `$PYTHON_EXE` names, which
must have KLayout's module.

## Building and testing

```sh
ln -s /var/cache/nagoya_bps/build build      # optional: keep build output outside the checkout
make ci                                      # synthesis through placement, and the target checks
make gds views                               # every stage to the GDS and the hand-off views
make signoff                                 # the above, the project's own checks and the full sign-off
bash .ci/run                                 # the test command: bench, flow, early sign-off
```

The test command is `bash .ci/run`. It runs
`signoff run signoff/nagoya_bps.toml --only lock,design,bench,coverage,mutants`,
`make rtl_checks` (latency probe and four-state reset check), `make ci`
(synthesis through placement, the grade check and the floorplan and scan
target check), and `signoff run signoff/nagoya_bps.toml --early` on the
placed database.

`make signoff` rebuilds the block from a clean checkout to GDS and views,
then runs the project's own checks (`make layout_checks check_grade
rtl_checks`) and `signoff run signoff/nagoya_bps.toml` into
`build/signoff/full`. Every part runs even when an earlier one fails, and
the target fails if any did. In r44 it took 8,183 s
(runs/r44_release.rst), about 99 minutes of it in the route stage,
and it still fails while an own check fails. A release
run passes `SIGNOFF_FLAGS=--record`, so that `runs/signoff.csv` takes its
figures. The global router keeps a pointer to the last congestion report
name that it was given and writes later reports through it after the
string is freed (runs/r20_route_repeat.rst). In r35 such a name held a
folder separator, the write failed (ODB-0269) and the route stage stopped
(runs/r35_spine_gap.rst). The route stage therefore holds the names of its
two full global routes for the whole session and names none in the
incremental routes, and it runs inside `build/route`. r44 left no stray
file there.

The ECO stage times the routed block at both corners in each mode and
checks its antennas. When setup is below 0.02 ns, hold below 0.05 ns or a
pin over its transition or load limit, it runs one round: repair,
legalization of the new and resized cells alone, and routing of the changed
nets in a session of its own in which every other net is held as special
wiring (runs/r24_eco_forced_buffer.rst). A gate pin still over an antenna
ratio gets the diodes that bring it within 90% of its limit in the same
round, since the route stage's repair passes over some nets that already
have one (r34). A pin on a trunk net, or one that no count of diodes can
protect, is named and left.
A round that leaves a router marker, an open net or an antenna violation is
dropped. `make eco ECO_FORCE_HOLD=1` forces a round with one hold buffer,
to show a round landing; it is never used for the release.

`make views` writes the hand-off set into `build/views` with `commit.txt`
naming the commit (doc/integration.rst). Each stage writes a checkpoint
under `build/STAGE/` and is rebuilt only when the content of its inputs
changes. `CANDIDATES` (default 1) and `THREADS` (default 8) are make
variables. The recorded runs use 8 threads; the flow repeats exactly at a
fixed thread count.

## Sign-off and own checks

The machine's `signoff` command is the sign-off. The project's own scripts
measure what it does not judge: the latency probe, the four-state reset
check, the grade check, the floorplan and scan targets, scan shift through
every chain, clock insertion delay, skew and transition against the grade,
signal layers and the clock-route report. Each was seen to fail once on a
bad input (doc/verification.rst, runs/r07_first_route.rst, and for the clock
transition runs/r23's database in runs/r27_outline.rst).
