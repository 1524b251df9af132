# Dabke-VCM

Dabke-VCM is the USLP virtual-channel multiplexer and transfer-frame generator of a payload data-handling SoC. It takes space packets from four sources on 64-bit valid/ready ports, buffers them by virtual channel in two-port SRAM, and sends fixed 1,024-byte USLP frames to an optical terminal at one 64-bit word per 118.75 MHz core cycle, with go-back-N retransmission on VC 0. The block is closed flat as one level, `dabke_vcm`, on IHP SG13G2 with ten SRAM macros.

![Routed layout](doc/layout_routed.png)

The design is **signed off**: the whole sign-off run R12 on commit `212924f` gave `SIGNOFF PASS`, and the project's own checks passed on the same build. The RTL was frozen at commit `7a129f1`, with a die of 4052.16 x 1013.04 um; one RTL change followed at `5868eb3`, for a fault found in review (end-FIFO entries clocked during an ingress reset), and the scan stitch was tightened at `212924f`. The earlier whole run R11 on `e69627c` also passed. The kit update, to be taken by ECO, is not started.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, slow corner (1.08 V, 125 C), func | 8.421 ns | +1.134 ns slack | R12, `212924f` |
| Hold, fast corner, func and shift | met | +0.033 ns slack | R12, `212924f` |
| Port budgets and port-register skew | locked limits | met, port skew 0.085 ns | R12, `212924f` |
| Crossings bounded | `set_max_delay` of 8 ns at most | 8 ns on every crossing | R12, `212924f` |
| Static IR drop per rail | 3% | 0.19% (2.23 mV) | R12, `212924f` |
| Hold buffers | under 10% of cell area | 0.32% | R12, `make signoff-own` |
| Outline | 4:1, 53% starting utilization | 4052.16 x 1013.04 um, 52.99% | R10, frozen at `e41b77a` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | met | R12, `make signoff-own` |
| DRC, LVS, antennas | clean | clean (DRC with the extra rules) | R12, `212924f` |
| Line rate, workload with 256-byte packets | 100% | 100% | R12, bench `test=workload` |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | R12, `212924f` |
| Cells | about 30,000 planned | 24,563 after synthesis; plan corrected to the count | R12, `212924f` |
| Power, workload, typical corner | none stated | 39.0 mW | R12, `212924f` |

The run records in `runs/` give each figure's source and the reports behind it. `signoff/pending` holds one row, of the project's own: the locked planned size of 60,000 cells is twice the specification's figure, so the size bar it sets is looser than the specification's. The design meets both.

## Known weaknesses

- Hold at the fast corner has +0.033 ns of margin, on an input-port path.
- The final netlist holds 57 delay cells from hold repair, which the kit update bans.
- The SRAMs are clocked about 1 ns early from the clock trunks on purpose (see the specification, "Floorplan and clocking").
- Static IR drop is judged with ideal supplies on the block's TopMetal1 pins.
- The message model of go-back-N runs at a window of 2 and modulus 4 only, and the retransmit RTL was written alongside the models rather than after them.
- Two surviving mutants cannot be seen at the ports (run record R11 gives the reasons).
- The end-FIFO newest-entry read relies on the core clock being faster than the ingress clock.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dabke_vcm.sv` is the top |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the go-back-N protocol (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | test inputs and bad inputs written for the checks |

## Tools

The project needs the `signoff` command (the sign-off judge), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, ImageMagick for the pictures, and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

```
make ci
```

This is the test command. It runs the lock, design, bench, mutant and coverage checks of the sign-off command, the layout flow through placement with its own checks, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout and the floorplan check. It took 8 minutes on a fresh clone.

`make signoff` rebuilds every stage from the RTL to GDS and the hand-off views, runs the whole sign-off (about an hour, most of it DRC) and then the project's own checks. `make views` writes the hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC and pin order) into `build/views/`. `make model` runs the protocol models.
