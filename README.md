# Nagoya-BPS

Nagoya-BPS is the dual-DMD bit-plane co-scheduler of one color channel in a
dual-modulation cinema projector formatter. It takes linear 16-bit target
pixels two per clock, picks a premodulator level and a primary code for each
pixel, turns the codes into bit planes for the two DMDs, and streams them one
line deep to the formatter's DRAM writer. It is one flat block, `nagoya_bps`,
in sky130hd with seven sky130 SRAM macros, at 75 MHz under the long-life
grade (ss, 1.60 V, 100 C, 6% aging on cell delays).

![Final layout, met2 to met5](runs/r23_final.png)

**Status: not signed off.** The block has been taken through every stage to
GDS and hand-off views by `make`, and the full sign-off has run on it
(runs/r23_met5_closed_guides_kept.rst). That run gave SIGNOFF PASS, with 29 checks passed and
none pending, and the lock check passed in a run of its own from this
checkout.
Setup and hold are met in both modes at every corner, and the clock tree
meets its insertion-delay and skew targets. No signal net uses met5, since
the route stage closes met5 to signal nets and every net keeps its guides
through the antenna and trim rounds. One of the project's own checks fails:
the clock-route report finds trunk segments off met4 and met5, so
`make signoff` fails. That miss stands in `signoff/pending` with its figure
and cause. The
RTL is frozen at commit `d464ba4` (doc/specification.rst, section RTL
freeze).

## Targets and results

Figures are from r23, built with the flow of this commit (its route-stage
scripts differed in comments and one equivalent helper), at the slow corner with aging and
extracted parasitics unless stated. Placement and RTL are r17's.

| Target | Limit | Result | Run |
|---|---|---|---|
| core_clk | 75 MHz (13.333 ns) | setup +0.337 ns in both modes (SRAM paths are estimates, typical-only views) | sign-off `slack` |
| Hold | 0.05 ns uncertainty | +0.014 ns, worst over the three corners | sign-off `slack` |
| Transition, load | 0.75 ns, Liberty limits | met on every pin at every corner | sign-off `electrical` |
| Clock transition | 0.5 ns, 150 ps at the typical corner | met on all 10,508 clock pins | sign-off `clocks` |
| Throughput | at least 1.98 pixels per cycle | 2.000 (bench workload run) | sign-off `goals` |
| Latency, pixel to code pair | at most 11 cycles | 10 cycles on all 6,149 probed pairs | `make latency_probe` |
| Size | about 35,000 cells, at most 70,000 | 30,640 cells, buffers and ties aside | sign-off `size` |
| Starting utilization | 46% | 46.00% | `make check_floorplan` |
| Outline | 1.5:1 rectangle | 2833.6 x 1890.4 um die (1.499) | r04 |
| Insertion delay, skew | 3.5 ns, 0.6 ns | 3.401 ns, skew 0.505 ns; at most six stages | `make clock_latency_routed` |
| Static IR drop | 2.5% per rail | 0.36% (6.46 mV) on VPWR, 0.35% on VGND, fed at the met5 strap ends | sign-off `ir` |
| Signal layers | met1 to met4 | met: 0 of 44,144 signal nets above met4 | `make signal_layers` |
| Clock trunk | met4 and met5, twice minimum width | **miss**: 455 of 4,873 trunk segments off met4 and met5 | `make clock_routes` |
| Routing, DRC, LVS, antenna | clean | 0 router violations; DRC and LVS clean (SRAMs as black boxes, density not checked); antenna clean | sign-off |
| Reset check | no unknown control output after reset | 0 unknown in 1,919 core cycles | `make fourstate_check` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.7% and 99.0% | sign-off `coverage` |
| Scan shift | every chain | 9 chains pass on the final netlist | `make scan_shift_final` |
| Gate-level simulation | every bench run | 20 of 20 on the synthesized and the final netlist | sign-off `gatesim` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `nagoya_bps.v` is the top |
| `tb/` | the self-checking testbench and the project's own check benches; `tb/models/` holds quiet simulation models of the SRAM macros and the clock gate cell |
| `model/` | the reference model |
| `tests/cases/` | directed solver cases and their generator |
| `constraints/` | SDC by mode (`func`, `shift`), the grade's timing part, and the implementation SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, verification plan, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
and the sky130A kit under `$PDK_ROOT` with its SRAM macros. The GDS stage
runs `flow/gds.py` with the Python that `$PYTHON_EXE` names, which must
have KLayout's module.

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
placed database. It takes about 15 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS and views,
then runs the project's own checks (`make layout_checks check_grade
rtl_checks`) and `signoff run signoff/nagoya_bps.toml` into
`build/signoff/full`. Every part runs even when an earlier one fails, and
the target fails if any did. On 8 threads the route stage took 89 minutes
in r23 (148 in r17), the other stages about 20 minutes in r16 and r17, and the sign-off run
22 minutes. The router writes congestion reports under names that it reads
from freed memory, so the route stage runs inside `build/route`, where
those files stay (runs/r20_route_repeat.rst).
An ECO round, when timing calls for one, adds about 30 minutes. On the
r17 database no round can land: a forced round of four cells left 413
router markers in the new session and was dropped, so timing fixes have to
go into the route stage (runs/r18_eco_met5_nets.rst). The ECO stage does
not repair transition either, so a net that the route stage's last rounds
route again can reach sign-off over the transition limit, as one did in r21
(runs/r21_met5_closed.rst).

Each stage writes a checkpoint under `build/STAGE/` and is rebuilt only when
the content of its inputs changes. `CANDIDATES` (default 1) and `THREADS`
(default 8) are make variables. The recorded runs use 8 threads; the flow
repeats exactly at a fixed thread count.

## Sign-off and own checks

The machine's `signoff` command is the sign-off. The project's own scripts
measure what it does not judge: the latency probe, the four-state reset
check, the grade check, the floorplan and scan targets, scan shift through
every chain, clock insertion delay and skew, signal layers and the
clock-route report. Each was seen to fail once on a bad input
(doc/verification.rst and runs/r07_first_route.rst).
