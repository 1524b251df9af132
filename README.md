# Dabke-VCM

Dabke-VCM is the USLP virtual-channel multiplexer and transfer-frame generator of a payload data-handling SoC. It takes space packets from four sources on 64-bit valid/ready ports, buffers them by virtual channel in two-port SRAM, and sends fixed 1,024-byte USLP frames to an optical terminal at one 64-bit word per 118.75 MHz core cycle, with go-back-N retransmission on VC 0. The block is closed flat as one level, `dabke_vcm`, on IHP SG13G2 with ten SRAM macros.

![Placed layout](doc/layout_placed.png)

The design is **not signed off**. It is placed on its floorplan with setup met at the slow corner; routing and the whole sign-off run are the next steps, and every open item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func, setup | 8.421 ns, WNS >= 0 | +0.579 ns after placement | R05, `2d772c9` |
| Placement timing | WNS no worse than -0.42 ns | +0.579 ns | R05, `2d772c9` |
| Cells | about 30,000 planned | 24,407 after synthesis (corrected plan) | R02, `875a97c` |
| Starting utilization | 53% | 52.98% | R05, `2d772c9` |
| Outline | 4:1 | 4052.16 x 1013.04 um | R05, `2d772c9` |
| Line rate, workload | 100% | see `signoff/pending` | bench `test=workload` |
| Hold, static IR drop, DRC, LVS | met | not run yet (no routed layout) | |

The run records in `runs/` give each figure's source.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dabke_vcm.sv` is the top |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the go-back-N protocol (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement and routing stages |
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | test inputs and bad inputs written for the checks |

## Tools

The project needs the `signoff` command (the sign-off judge), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and the IHP SG13G2 kit under `$PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

This runs the lock, design and bench checks of the sign-off command, the layout flow through placement with its own checks, the equivalence check of the placed netlist against the RTL, the early sign-off run on the placed layout and the floorplan check. `make signoff` runs everything to GDS and the whole sign-off; `make model` runs the protocol models.
