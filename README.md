# Dabke-VCM

Dabke-VCM is the USLP virtual-channel multiplexer and transfer-frame generator of a payload data-handling SoC. It takes space packets from four sources on 64-bit valid/ready ports, buffers them by virtual channel in two-port SRAM, and sends fixed 1,024-byte USLP frames to an optical terminal at one 64-bit word per 118.75 MHz core cycle, with go-back-N retransmission on VC 0. The block is closed flat as one level, `dabke_vcm`, on IHP SG13G2 with ten SRAM macros, and updated by ECO for the kit update.

![Routed layout after the kit-update ECO](doc/layout_eco.png)

**Release 1.0 is commit `6bf3080`.** From a fresh clone of it, `make release` (R17) rebuilt the frozen design and the kit-update ECO on its database, and both gave `SIGNOFF PASS` under the sign-off command's release bars, with nothing open; `make signoff` (R18), from another fresh clone, gave `SIGNOFF PASS` on both again, with DRC including the kit's extra rules. The project's own checks and the views QA passed in both. The frozen design first signed off in the whole run R12 on `212924f`, and the ECO, against the updated kit, in R15 on `b80b4e0`; the rebuilt layouts are byte for byte those of R12 and R15, so the figures below hold for the release. The RTL was frozen at commit `7a129f1`, with one later fix at `5868eb3`, and the die of 4052.16 x 1013.04 um was fixed with it. The ECO changes no RTL.

Nothing is open: `signoff/pending` is empty. What is known to be weak is listed below.

## Targets and results

The frozen release is the layout of the installed kit. The ECO release is that layout after the kit update (banned cells replaced, 12% more capacitance on Metal2 to Metal5), taken by ECO on the frozen database and signed off against the updated kit with the same limits.

| Target | Specification | Frozen release | ECO release |
|---|---|---|---|
| Core clock, setup, slow corner (1.08 V, 125 C), `func` | 8.421 ns | +1.134 ns (R12, `212924f`) | +0.223 ns (R15, `b80b4e0`) |
| Setup, slow corner, `shift` | 40 ns | +2.466 ns (R12, `212924f`) | +2.274 ns (R15, `b80b4e0`) |
| Hold, fast corner, `func` and `shift` | met | +0.033 ns (R12, `212924f`) | +0.038 ns (R15, `b80b4e0`) |
| Port budgets and port-register skew | locked limits | met, port skew 0.085 ns (R12, `212924f`) | met, port skew 0.096 ns (R15, `b80b4e0`) |
| Crossings bounded | `set_max_delay` of 8 ns at most | 8 ns on every crossing (R12, `212924f`) | 8 ns on every crossing (R15, `b80b4e0`) |
| Static IR drop per rail | 3% | 0.19%, 2.23 mV (R12, `212924f`) | 0.20%, 2.46 mV (R15, `b80b4e0`) |
| Hold buffers | under 10% of cell area | 0.33% (R17, `make signoff-own`) | 0.41% (R17, `make eco-own`) |
| Outline | 4:1, 53% starting utilization | 4052.16 x 1013.04 um, 52.99% (R10, `e41b77a`) | unchanged (R15, frozen check) |
| Macros, pins, power grid | unchanged by the ECO | n/a | unchanged (R15, frozen check and `make eco-own`) |
| Banned cells | none after the kit update | 7,660 instances, 57 of them delay cells | none (R15, `make eco-own`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met (R12, `make signoff-own`) | met (R15, `make eco-own`) |
| DRC, LVS, antennas | clean | clean, DRC with the extra rules (R12, `212924f`) | clean, DRC with the extra rules (R15, `b80b4e0`) |
| Line rate, workload with 256-byte packets | 100% | 100% (R12, bench `test=workload`) | 100% (R15, bench `test=workload`) |
| Line rate at `END_FIFO_DEPTH` 16 and 32 | 100% | 100% at both (R13, `make depth-sim`, `07a853f`) | same RTL |
| Coverage, lines and branches | 90% | 99.5%, 99.2% (R12, `212924f`) | 99.5%, 99.2% (R15, `b80b4e0`) |
| Cells | about 30,000 planned, corrected to the count | 24,563 after synthesis (R12, `212924f`) | 37,627 after synthesis and the ECO's swaps, 47,804 placed (R15, `b80b4e0`) |
| ECO cells added, removed, resized | at most 22,663, 7,602, 1,000 | n/a | 21,032, 7,602, 337 (R15, `b80b4e0`) |
| Power, workload, typical corner | none stated | 38.96 mW (R12, `212924f`) | 40.11 mW (R15, `b80b4e0`) |

The run records in `runs/` give each figure's source and the reports behind it, and `runs/signoff.csv` holds the figures that sign-off compares each run with.

## Hand-off views

`make views` writes two sets with the same file names, `build/views/dabke_vcm/` for the frozen release (installed kit) and `build/views/dabke_vcm_eco/` for the ECO release (kit update, built once `make eco` has run). The integration notes give the details and the differences between the sets.

| View | File | Made from |
|---|---|---|
| layout | `dabke_vcm.gds` | the routed DEF merged with the kit's cell and SRAM layouts |
| abstract | `dabke_vcm.lef` | the final database: outline, signal pins, supply straps, obstructions |
| netlist | `dabke_vcm.v` | the final database, without fill |
| parasitics | `dabke_vcm_<corner>.spef` | extraction with the set's rules, capacitance scaled as sign-off does at that corner |
| timing model | `dabke_vcm_<corner>.lib` | the final database with that corner's SPEF and Liberty, one corner per session |
| constraints | `dabke_vcm_func.sdc`, `dabke_vcm_shift.sdc` | each mode's constraints, written back with plain reference pins |
| pin order | `dabke_vcm_pins.txt` | edge, name, centre and layer of each signal pin |

The ECO set differs in its netlist, parasitics and models: it has no banned cell, 47,814 instances against 34,384, +0.223 ns of setup at the slow corner against +1.134 ns, and 40.11 mW against 38.96 mW. Outline, pins, pin order, macros, supply straps and clock trees are the same, so the chip can take either set.

## Known weaknesses

- Hold at the fast corner has +0.033 ns of margin in the frozen release and +0.038 ns in the ECO, on input-port paths. The timing models carry no OCV, so the chip must apply its own at the block's inputs (integration notes, "Port timing").
- The ECO's setup margin at the slow corner is +0.223 ns, against +1.134 ns before the kit update.
- The end FIFO's newest-entry read needs every `clk_ingress` cycle to be at least 0.6 ns longer than every `clk_core` cycle. The write-pointer skew behind that figure (0.430 ns frozen, 0.480 ns ECO) is measured from timing, not constrained, and simulation shows only the part without skew (run record R13).
- The SRAMs are clocked about 1 ns early from the clock trunks on purpose (see the specification, "Floorplan and clocking").
- Static IR drop is judged with ideal supplies on the block's TopMetal1 straps.
- The message model of go-back-N runs at a window of 2 and modulus 4 only, and the retransmit RTL was written alongside the models rather than after them.
- Two surviving mutants cannot be seen at the ports (run record R11 gives the reasons).
- The views QA compares slack, not the LEF, GDS or pin order, and the timing models are compared with sign-off at the slow corner only.
- The bench's copy of `END_FIFO_DEPTH` is checked against the design's default by `make depth-check`, which every bench build of make and CI runs, but not by the sign-off command's own build of the bench.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dabke_vcm.sv` is the top |
| `tb/` | self-checking testbench, reference model, and the depth and clock-relation simulations |
| `model/` | Murphi models of the go-back-N protocol (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `eco/` | the kit-update generator and the ECO stages on the frozen database |
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations of the frozen design and the ECO, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | test inputs and bad inputs written for the checks |

## Tools

The project needs the `signoff` command (the sign-off judge), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and its `sta`, KLayout, Verilator, ImageMagick for the pictures, and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

```
make ci
```

This is the test command. It runs the lock, design, bench, mutant and coverage checks of the sign-off command, the layout flow through placement with its own checks, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout, the floorplan check, the kit-update generator's bad inputs and the bench at `END_FIFO_DEPTH` 16 and 32. It took 9 minutes on a fresh clone.

`make signoff` rebuilds every stage from the RTL to the frozen GDS, then the kit-update ECO on that database and both sets of hand-off views. It runs the whole sign-off of the frozen design (`signoff/dabke_vcm.toml`) and the project's own checks (`make signoff-own`), then the whole sign-off of the ECO (`signoff/dabke_vcm_eco.toml`) and its own checks (`make eco-own`), and the views QA (`make views-qa`). `make release` is the same with the sign-off command's release bars. `make views` writes the frozen views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and pin order) into `build/views/dabke_vcm/`, and the ECO's into `build/views/dabke_vcm_eco/` once the ECO database exists (`make eco` first, as `make signoff` does); the integration notes list them. `make model` runs the protocol models.
