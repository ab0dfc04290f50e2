# Bluffton-EOC

Bluffton-EOC is the triggered event-assembly chip of a tracker pixel module, in
IHP SG13G2. It takes hit and trigger words from the front-end tier on an 8-bit
west link at 100 MHz, keeps each hit in a latency buffer of its region until
the trigger stream has passed it, copies the hits that a trigger selects into
one 512x32 SRAM FIFO per core column, and sends events (header, hits,
trailer) on an 8-bit east link at half the 118 MHz core clock. Configuration
and status go over SPI. The chip has eight core columns of four regions, a
queue of 16 triggers, eight SRAMs, a 72-pad ring and staggered-clock scan with
memory BIST.

![Routed layout](runs/routed.png)

The picture shows the hand-off GDS of release 1.3 (run `rel13_rec`) on Metal2 to Metal5 (TopMetal1 and
TopMetal2, which carry the power grid over the whole core, are left out): SRAM pairs in two stacks at the west and
east core edges with their interface cells along the pair channels, the standard-cell strip between them, the
72-pad ring and the seal ring. The decap and spare cells lie in the rows and draw nothing above Metal1.

## Status

Release 1.3 is the layout of the RTL on this branch, run `rel13_rec` (`runs/release_1_3.rst`). It is signed off:
one run of `scripts/signoff.sh` with the final constraints gave SIGNOFF PASS in func and in shift (29 checks each),
the bist variant's power and IR passed, and every own check passed. The shift and capture constraints leave the
recovery from `spi_cs_n` through the driver of `spi_shift_rst_n` untimed, a test-mode false path proved on the
final netlist (`scripts/spi_reset_proof.sh`). Release 1.3
takes in release 1.2's `BUSY_SEEN` (`STATUS[5]`) and mends four faults: the first hit after a reset is no longer
dropped by the age rule, hits far ahead of a stale or long-passed trigger tag are no longer dropped by the window
rule, a BIST run holds the event path and the link in reset to its end when `test_bist_en` falls early, and a chip
reset in the middle of an SPI transfer no longer writes a register (`doc/spec.rst`, sections "Crossing counter and
expiry", "Memory BIST" and "SPI"). The shift and capture constraints time the tester inputs as settled 2.5 ns after
their change. `make signoff` builds and judges this RTL in the base variant. The release runs of the sign-off
command (`--release`) have not run on it.

Release 1.2 is commit `c839e37` (`runs/release_1_2.rst`): release 1.1's layout with `BUSY_SEEN` added on 16 spare
cells by a change in the metal and via layers alone, SIGNOFF PASS in func and shift and with `--release`. Its ECO
scripts and patch (`eco/busy_seen.patch`, `flow/eco_rev12.tcl`, `flow/eco_rev12_release.txt`,
`scripts/eco_fill.py`, `scripts/eco_spares.py`, `scripts/def_net_diff.py`, `scripts/eco_picture.py`,
`scripts/gds_layer_diff.py` and `scripts/netlist_same.py`) stay in the tree, outside the build and CI, and run at
that commit (`make eco`). Release 1.1 is commit `d66fd47` (`runs/release_1_1.rst`), release 1.0's RTL with decap and
spare cells, and release 1.0 is commit `6913039` (`runs/release_1_0.rst`). Each can be built and signed off from
its own commit. Two development layouts of earlier forms of this release's mends are in `runs/rev13_dev.rst`.

The RTL was frozen at commit `e890b61` (port registers for the BIST results). Each later change was named by a
report or a test: the trailer's refused-hit count and its sum from registers and the stale bit held through a
service (release 1.0), `BUSY_SEEN` (release 1.2), and the four mends of release 1.3, each with its bench tests
(`first_hit`, `window_wrap`, `stale_wrap`, `bist_abort`, `spi_reset`, `test_mode_exit`, `doc/testplan.rst`).

The figures below are release 1.3's, from its sign-off run (`runs/release_1_3.rst`, section "Sign-off").

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at the slow corner | setup slack +0.606 ns, worst over every mode and corner, extracted, on the event path's reset recovery; +1.313 ns on register paths | `rel13_rec` |
| Hold at the fast corner | met; +0.041 ns for release 1.1 | +0.070 ns in func, shift, capture and bist (`west_data[7]` +0.122 ns) | `rel13_rec` |
| West link throughput | 211 words per 1,000 core cycles | 211.85 (hits, triggers and malformed fillers, each counted by the chip) | bench `test=workload` |
| Hits lost at rated occupancy | 0 | 0 at the rated 0.19 hits per region per us (1 MHz triggers, latency 12 crossings, `WINDOW` 8), hits to random regions, counted as `HIT_LOST_COUNT` plus any hit missing from its event; 16 at 0.75 | bench `test=workload` |
| Trigger latency, empty queues | at most 14 core cycles | 10 | bench `test=latency` |
| Standard cells | about 31,000 | 34,494 logic cells at synthesis, 43,061 with buffers and ties, 46,220 placed (33,277, 41,380 and 44,840 at release 1.1) | `rel13_rec` |
| Starting utilization | 53% | 53.3% (52.5% at releases 1.0 to 1.2) | `rel13_rec` |
| Die | at most 5,062,500 um2 | 2,250 um square, 5,062,500 um2 | `rel13_rec` |
| Signal layers | Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2; the 48 signal ports sit on their bond pads | `rel13_rec` |
| Slew and capacitance | Liberty and SDC limits | met at every pin but the output pads, whose 10 pF board load is listed | `rel13_rec` |
| Scan groups | no group over 30%, chains within 5% | 25.0% in every group, chains of 828 and 829 flops; shift simulation passes on all eight chains | `rel13_rec` |
| Quadrant trees | balanced | means 0.054 ns apart (limit 0.15 ns) | `rel13_rec` |
| Static IR drop | 2% per rail at 1.25 times each mode's power | 0.636% in func, 0.322% in shift, 0.709% in bist, at the workload's power (limit 1.6%) | `rel13_rec` |
| Power | | 54.0 mW in func, 34.3 mW in shift, 61.0 mW in bist, leakage 49.9 uW, typical corner | `rel13_rec` |
| Hold buffers | under 8% of cell area | 0.46% (237 cells) | `rel13_rec` |
| Sign-off | SIGNOFF PASS in func and shift | SIGNOFF PASS in func and in shift, 29 checks each, in one run with the final constraints; the own checks pass | `rel13_rec` |
| Decap cells | | 50,355, 1,646 pF, ten times the clock network's charge per cycle | `rel13_rec` |
| Spare cells | 1 to 2% of the logic cells | 552 (1.6%) in 46 clusters, with 184 tie cells, all free | `rel13_rec` |

Power and IR drop are typical-corner figures with the kit's typical SRAM view, so they are estimates
(`doc/power.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bluffton_chip` is the top with the pad ring |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the event-building protocol (`make model`) |
| `constraints/` | SDC of the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and our own Tcl hooks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI, sign-off and GDS scripts and the project's own checks |
| `doc/` | specification, interface, design review, test plan, protocol models, integration notes, pad map, power and IR drop |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | benches of the netlist simulations |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Yosys with its slang frontend, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout with its Python module
(`$PYTHON_EXE`), Icarus Verilog, `jq`, and `rumur` with GCC for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the SRAM model against the kit's model (`make sram-compare-faults`), the flow through global placement with its checks, the floorplan target check, and `signoff run --early` on the placed database |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make place` | the flow up to synthesis or global placement in `build/flow` |
| `make cts`, `make groute`, `make route` | scan stitching and the clock tree with hold repair at the fast corner in each mode, global routing, detailed routing |
| `make final` | fill, extraction and the final views, the timing ECO on the routed database, and the final stage again |
| `make gds` | seal ring and Activ, GatPoly and metal fill, with a density report, into `build/gds/bluffton_chip.gds` |
| `make signoff` | `make final gds`, then `signoff` in the func and shift variants, power and IR with the bist activity, and the own checks; `build/signoff_logs/summary.txt` lists the verdicts, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | hand-off views in `build/views`: GDS, netlist, SPEF at maximum, typical and minimum RC, the SDC of every mode, LEF, and Liberty of the slow, typical and fast corners, each timed on its own corner's SPEF; the views check compares their pins with the netlist (`views-check-faults` plants a renamed and a missing pin) |
| `make pad-map` | `doc/pad_map.rst` from the routed database |
| `make spare-table`, `make decap-doc` | `doc/spare_cells.rst` and `doc/decap_cells.rst` from the routed database, the latter with the decap capacitance from the kit's transistor models (`scripts/decap_cap.sp`) |
| `make power-doc`, `make port-doc` | `doc/power.rst` with the drop maps, and `doc/port_slack.rst`, from the sign-off folders in `build/signoff` |
| `make antenna-strict` | the kit's antenna deck without diode credit on the hand-off GDS |
| `make floorplan-check`, `make layout-check` | the floorplan targets, and the hold-buffer share, quadrant trees and scan balance of a database (`layout-check-faults` plants a fault for each row) |
| `make picture`, `make routed-picture` | `runs/placed.png` from the placed database, `runs/routed.png` from the hand-off GDS |
| `make model` | the Murphi models, outside CI: the design's rules must pass and the rejected rules must give counterexamples (`doc/model.rst`) |

`build/` is the build folder and is not part of the repository.

## Own checks beside the sign-off command

The sign-off command judges the bench, the netlist, timing, layout and the decks. The project's
own scripts cover what it does not measure, and each was seen to fail on a bad input
(`doc/testplan.rst`):

| Script | What it checks |
|---|---|
| `flow/place_checks.tcl` | constraints that match nothing, unconstrained endpoints, macro legality and unconnected supplies after placement |
| `scripts/check_floorplan.tcl` | utilization at the first floorplan, keep-outs, pad sides, macro orientation, layers, core height |
| `scripts/check_layout.tcl` | hold-buffer share, insertion delay and skew of the four quadrant trees, SRAM clocks on their trees, scan group shares and chain balance |
| `scripts/scan_sim.py` | chains traced from the netlist, flush and capture through all eight chains under the tester waveform |
| `scripts/netlist_sim.sh` | four-state reset simulation and the BIST run on the final netlist in Icarus with the kit's models |
| `scripts/spi_reset_proof.sh` | `spi_shift_rst_n` equal to `rst_n` in test mode, in the final netlist, which the false path from `spi_cs_n` in the shift and capture constraints rests on (`make spi-reset-proof`, `spi-reset-proof-faults`) |
| `scripts/gds_density.py` | the density of every layer, globally and in 800 um windows, of the hand-off GDS |
| `scripts/check_views.py` | pins and directions of the LEF and every Liberty view against the netlist's top ports and the 72 pads |
| `scripts/gds_same.py` | geometry comparison of two GDS files with KLayout's LayoutDiff |
| `scripts/antenna_strict.sh` | the kit's antenna deck without diode credit, with markers counted by rule (`scripts/lyrdb_count.py`) |
| `scripts/occupancy_model.py` | the rated occupancy of the latency buffer, from a model of one region under the workload's traffic (specification, "Latency buffer") |
| `scripts/ir_report.py`, `scripts/port_slack.py` | the power and IR page and the port slack page, which refuse a missing or inconsistent sign-off figure |
