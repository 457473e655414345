# Lempa-TBU

Lempa-TBU is the tile buffer unit of a phone GPU. It holds the G-buffer of one
64x32-pixel tile on chip, double-buffered, with up to four 32-bit attachments a
pixel. Four shader-core ports write fragments (FP16 RGBA, packed to RGBA8,
RGB10A2, R11G11B10F, RG16F or R32F) and read them back as subpass inputs, and a
256-bit resolve stream sends the lit target to L2. It is built in ASAP7 for a
1.1 GHz core clock as eight hardened slices (`tbu_slice`, eight 256x32 SRAMs
each) in one row under the top level `tbu_top`.

![Routed slice](runs/tbu_slice_routed.png)

Every level gives `SIGNOFF PASS` with the release bars (`--release`) on
the build of run C6, which `make signoff SIGNOFF_RECORD=--record` made
from an empty build folder on a new machine, and the project's own checks
pass on both builds (record release_1, section 8). A single
`make signoff SIGNOFF_RECORD=--release` from a clean checkout of the
current commit has not been run: in C6 two build faults stopped the
rounding slice's sign-off and the rounding benches part way, and after
their fixes those steps and the four release sign-offs were run on the C6
build by hand. The RTL is frozen, with the slice outline at 107.136 x
105.570 um (11,310 um2), apart from the top's resolve path and the core
port's skid entry, changed after freeze with the report lines in the
specification's change table. The slice is routed to GDS and repaired by a
scripted timing ECO (runs S10 to S13, C6). The late change (FP16 to unorm
rounding to nearest even) is a scripted ECO on the frozen routed slice that
keeps 99.65% of its cells in place (runs U2 to U4).

The top is routed as run T26 and then taken through its scripted timing ECO
(records top_route_8 to top_route_10). The ECO repairs with the views of
both the frozen and the changed slice, so that one routed top serves both
builds, aims setup 12 ps past the limit to cover the reroute of the changed
nets, and moves a clock pin that was over the slew limit to a nearer leaf.
Its result is run T26H, and T26HU with the changed slice, both rebuilt in
C6 with the same figures. The top's sign-off counts each slice with the
power of the slice's own run (255.2 mW in all). Flat timing passes at SS
and FF for both builds. `runs/signoff.csv` holds the rows of all four
sign-offs from C6's `--record` runs, and no item is listed open.

![Top, routed, run T26H](runs/tbu_top_routed.png)

## Targets and results

Each figure names the run that made it (see `runs/README.rst`). Sign-off
figures are from `signoff run` with extracted parasitics, 5% OCV and 27 ps
of setup uncertainty. Timing through the SRAMs rests on their typical-only
view with a 10% derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 909 ps, setup and hold at SS and FF, both modes | func setup +6.1 ps SS, +89.8 ps TT, +134.0 ps FF; hold +24.5 ps SS, +6.1 ps FF; shift setup +9.10 ns SS | S10 sign-off; C6 `--release` (`SIGNOFF PASS`) |
| core clock, top | 909 ps at each level and flat | routed sign-off after the ECO: func setup +9.5 ps SS, +104.5 ps TT, +153.7 ps FF; hold +21.2 ps SS, +12.5 ps TT, +5.1 ps FF; shift setup +7.09 ns SS; with the changed slice setup +4.3 ps SS, hold the same | T26H, T26HU sign-off; C6 `--release` (`SIGNOFF PASS` both) |
| slew, load, fanout | within the cell limits (slew 320 ps) | slice pass; top 0 pins over (worst 302.2 ps at SS); load pass | S13, T26H sign-off |
| flat timing | 909 ps across both levels | frozen build: SS setup +7.9 ps, hold +21.2 ps; FF setup +153.7 ps, hold +5.1 ps; with the changed slice: SS setup +7.6 ps, hold +21.2 ps; FF setup +153.7 ps, hold +5.1 ps | T26H with S13, T26HU with U4, `make flat-timing` |
| write throughput | 4 quad-attachment writes a cycle | 4.000 (both workload shapes) | bench `+test=workload`, `+test=workload_lighting` |
| subpass read latency | at most 8 cycles | 6 cycles | bench `+test=subpass` |
| resolve of one tile | 256 cycles | 256 cycles | bench `+test=resolve` |
| unorm stage reserve | at least 250 ps at SS | +311.2 ps routed; +4.6 ps after the rounding ECO | S9, U2 |
| late change | ECO on the frozen slice, outline, pins, SRAMs and grid unchanged, at least 97% of its instances in place | 99.65% in place, 0 moved, 90 removed, 2,427 added, 9 Vt swaps; ECO sign-off `SIGNOFF PASS` with `--release` (C6); every FP16 input checked at 10, 8 and 2 bits, 11 rounding mutants caught | U2, U3; `make eco-bench` in `make signoff`, the unit bench also in CI |
| merge loop | one cycle | +382.4 to +438.7 ps at SS, routed, no hold buffer on it | S9 |
| slice utilization | 52% | 51.95% binding (scan netlist plus SRAMs), 53.5% routed | S8, S9 sign-off |
| slice outline | aspect ratio at most 1.5 | 107.136 x 105.570 um (11,310 um2), 1.02, frozen | S8 |
| slice size | about 22,000 cells | 23,812 placed cells, 2,217 flops, 8 SRAMs | S9 |
| top size | about 17,000 cells (estimate corrected to 35,000) | 31,116 synthesized, 43,058 placed cells with clock tree and repair buffers | T26H sign-off |
| channels between slices | at most 12 um | 6.048 um, die 910.44 x 163.89 um | T7 |
| reserved M6 tracks | every third track free in the slice | 0 of 699 slice M6 shapes on the 550 reserved tracks | S9 |
| SLVT share | at most 35% of cells | slice 0%, top 1.8% routed, whole design 0.3% | T26HU, T26G, `make design-figures` |
| routing, top | no overflow, no violations | CUGR left 1,168 of wire overflow; router 0 violations after detailed routing and after the ECO; sign-off's routing check passes | T26, T26H |
| slice clock | SRAM clock pins balanced with their flops | -25.0 to +28.7 ps at SS, skew 19.3 ps, insertion 245.2 ps SS, 146.7 ps FF | S9 |
| port register skew | top and slice registers within 30 ps at FF, 50 ps at SS (specification, clock tree section) | sign-off's port skew passes (37.3 ps SS against 45.45 ps); own pair check on clock arrivals without derate: worst 46.5 ps at SS, 24.5 ps at FF (47.7 and 25.1 ps with the changed slice), no pair over | T26H, T26HU sign-off, `make flat-timing` |
| clock pin slew, top | at most 60 ps at TT (sign-off's limit) | 54.7 ps; 62.9 ps on one pin before the ECO moved it to a nearer leaf | T26H, T26 sign-off |
| static IR drop | 3% per rail (1% slice, 2% top) | slice 0.233% VDD, 0.232% VSS; top 1.833% VDD (12.8 mV), 1.881% VSS (13.2 mV), with 255.2 mW of which 227.9 mW in the slices; summed 2.066% and 2.114%; with the changed slice top 1.882% and 1.931% (261.2 mW), summed 2.115% and 2.164% | S13 sign-off; C6 sign-offs of T26H and T26HU (`--record` and `--release`, the same figures); C6 `make design-figures` |
| DRC, LVS | clean | slice DRC 0, LVS pass; top DRC and LVS pass in both builds | S13, T26H, T26HU sign-off |
| coverage | 90% of lines and branches | top 99.84% and 99.65%, slice 99.64% and 99.28% | `make bench` in CI |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, the bypass of `u_south_reset_sync` caught by `+test=reset_core`; slice 30 of 30 and 20 of 20 with its own testbench, which counts SRAM enables and gated clock edges, 27 and 15 by the top's alone (specification, section 12.1) | `make bench` in CI |
| scan shift | every chain | 20 chains pass on the signed-off slice with the routed top, and on the changed slice with T26HU | `make scan-shift` on T26H and T26HU |
| four-state reset | no control output unknown after each reset | pass for each reset alone and both, on both builds | `make reset-four-state` on T26H and T26HU |

## Using the repository

The project needs these tools, which the machine provides:

* `signoff`, the sign-off command. Only its `SIGNOFF PASS` is sign-off.
  The configurations are `signoff/tbu_slice.toml` and `signoff/tbu_top.toml`, and for the rounding ECO `signoff/tbu_slice_eco.toml` and `signoff/tbu_top_eco.toml`.
* OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  Yosys, Verilator and Icarus Verilog.
* `rumur` (Debian package) for `make model`.

The test command is `.ci/run`, which runs `make ci`: the lock check, the
testbench with its coverage and mutants at both levels, the rounding ECO's
patches applied to a copy (`make eco-src`), its `tbu_unorm` unit bench over
every FP16 input (`make eco-unit`), the top's bench on the rounding build's
sources (`make eco-design-bench`), the slice flow through placement, the
early sign-off runs of both levels and the slice floorplan check. From an
empty build folder and empty HOME it took 16 minutes on this machine with
nothing beside it (481371c), and 20 minutes at low priority beside the
slice's routing (6662418).

| target | what it does |
|---|---|
| `make slice-final` | slice synthesis to GDS into `build/tbu_slice/` (stages `slice-place`, `slice-cts`, `slice-grt`, `slice-route`) |
| `make slice-abstract` | the slice's LEF, Liberty per corner, netlist and insertion delays for the top |
| `make eco-bench` | the late change's patches applied to a copy, its unit bench over every FP16 input, the top's bench and the rounding mutants (run by `make signoff`) |
| `make eco-design-bench` | `signoff run signoff/tbu_top_eco.toml --only lock,design,bench`, the top's bench on the sources of the rounding build (run by `make ci`) |
| `make slice-unorm-eco` | the late change as an ECO on the frozen routed slice into `build/tbu_slice_eco/` |
| `make top-unorm` | the changed slice's views (`build/tbu_slice_eco/abstract/`) and the routed top with the changed slice's GDS, under `build/tbu_top/results/asap7/tbu_top/unorm/` |
| `make unmoved-share` | the share of the frozen slice's instances left in place by the ECO |
| `make top-final` | top synthesis to GDS into `build/tbu_top/` (stages `top-place`, `top-cts`, `top-grt`, `top-route`) |
| `make top-eco` | the scripted timing ECO on the routed top: slew, setup and hold at SS, TT and FF with the frozen and the changed slice's views, clock pins over the slew limit moved to a nearer leaf, and the changed nets rerouted; results under `build/tbu_top/results/asap7/tbu_top/eco/`, the top that is signed off and handed off |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of slice and top, frozen and with the late change, with the slice budgets and the sign-off, flat timing and IR reports, into `build/views/` (`tbu_slice/`, `tbu_slice_unorm/`, `tbu_top/`, `tbu_top_unorm/`; one set each with `make slice-handoff`, `slice-unorm-handoff`, `top-handoff`, `top-unorm-handoff`) |
| `make signoff` | every level to GDS, `signoff run` on each, then `make checks`, for the frozen build and for the build with the rounding ECO (`signoff/tbu_slice_eco.toml`, `signoff/tbu_top_eco.toml`), independent steps side by side, then the views. `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv`; a release run from a clean checkout is `make signoff SIGNOFF_RECORD=--release`, which compares its figures with the committed rows |
| `make checks` | the project's own checks: flat timing and port register skew, scan shift, four-state reset, design figures |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make early` | `signoff run --early` on the placed slice and the synthesized top |
| `make floorplan-check` | the slice's floorplan, frozen outline and scan targets on its placed database |
| `make pictures` | layout pictures of both routed levels under `runs/` |
| `make model` | the Murphi models of the ordering protocol and the bank pipeline (outside CI) |

A stage runs again only when the content of its inputs changes. `build/` may
be a link to a cache folder; everything in it is rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | flow settings and hook scripts of each level, floorplan checks |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures, layout pictures |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
