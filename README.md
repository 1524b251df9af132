# Dabke-VCM

Dabke-VCM is the USLP virtual-channel multiplexer and transfer-frame generator of a payload data-handling SoC. It takes space packets from four sources on 64-bit valid/ready ports, buffers them by virtual channel in two-port SRAM, and sends fixed 1,024-byte USLP frames to an optical terminal at one 64-bit word per core cycle, with go-back-N retransmission on VC 0. It is closed flat as one level on IHP SG13G2 with ten SRAM macros, and signed off as six levels. Five share one floorplan: the frozen design at 118.75 MHz, its kit-update ECO, the re-implementation on the updated kit, a layout with spare cells and decap, and a 143.75 MHz speed grade. The sixth is a derivative with 8 KB channel buffers on an outline of its own.

![Routed layout of dabke_vcm_fast, the 143.75 MHz grade, with its 32 islands of spare cells highlighted in green](doc/layout_fast.png)

The picture is the grade's routed layout (`make doc/layout_fast.png`, layout of R43). The other levels' pictures are `doc/layout_routed.png`, `doc/layout_eco.png`, `doc/layout_kit2.png`, `doc/layout_spare.png` and, for the derivative with 8 KB buffers and its 44 islands, `doc/layout_8k.png` (layouts of R43).

## Releases

| Release | Commit | Levels | Signed off by |
|---|---|---|---|
| 1.0 | `6bf3080` | `dabke_vcm`, `dabke_vcm_eco` | whole runs R12 and R15; `make release` R17, `make signoff` R18 |
| 1.1 | `8e9c46f` | adds `dabke_vcm_kit2` | whole run R21; `make release` R23, `make signoff` R24 |
| 1.2 | `dc28793` | adds `dabke_vcm_spare` and `dabke_vcm_metal_trial` | whole runs R26 and R27; `make signoff` R28, `make release` R29 |
| 1.3 | `5d91666` | adds `dabke_vcm_fast` | whole run R34; `make signoff` R36, `make release` R37 (all six) |

The current release is 1.3. The grade signed off in its whole run R34; from a clean checkout of the release commit, `make release` rebuilt and signed off all six levels with the release bars in 103 minutes (R37), and `make signoff` from a clean checkout of `322f82a`, which differs from it only in documents and run records, did so with the kit's extra DRC rules in 176 minutes (R36). The records in `runs/` give the details of each run.

Five RTL faults were mended in R43: fill readiness and its timer, end entries far past the committed start, a register access over a core reset, buffer macro port collisions, and the ingress reset at the write port. Every level carries the mends, so main's layouts are new, and six levels signed off again in whole runs of R43, each with its own checks. The DEFs of releases 1.0 to 1.3 therefore no longer rebuild from main: each release rebuilds and signs off from its own commit in the table, as R37 did for 1.3. The kit-update ECO runs on the new frozen database. The metal-only trial (`dabke_vcm_metal_trial`, release 1.2) did not fit the new spare layout: its rebuilt bit failed sign-off's RTL check there (R43). Its change was a demonstration, which the new layout does not need, so `trial/` and its sign-off configuration stay in the tree outside the build and CI, and the trial runs and signs off at `701fa1d` (`make trial`, R27 and R42). The derivative `dabke_vcm_8k`, meant for release 1.4, signed off again in R43 with the mends taken in less logic. Release 1.4 is not made: the locked bench's registers run at `END_FIFO_DEPTH` 32 fails on the derivative for a limit of the bench's model, it stands in `signoff/pending`, and `make release` admits no open item. What is known to be weak is listed below.

## Targets and results

The frozen release is the layout of the installed kit. The ECO release is that layout after the kit update (banned cells replaced, 12% more capacitance on Metal2 to Metal5), taken by ECO on the frozen database and signed off against the updated kit with the same limits. The re-implementation (release 1.1) is the same RTL synthesized and laid out anew against the updated kit on the frozen floorplan, under the same limits and the goals of its own configuration. The 143.75 MHz grade is judged against its own locked limits: `clk_core` at 6.956 ns with 0.209 ns of setup uncertainty, and every crossing bounded to 6.6 ns; its other targets are the block's.

| Level | Release | Core clock period | Setup, slow corner, `func` | Hold, fast corner | Static IR drop | Power, workload | Cells after synthesis | Standard-cell area | Sign-off run |
|---|---|---|---|---|---|---|---|---|---|
| frozen release, `dabke_vcm` | 1.0 | 8.421 ns | +0.891 ns | +0.060 ns | 0.35% | 39.428 mW | 25,120 | 742,456 um2 | R43, `a255771` |
| ECO release, `dabke_vcm_eco` | 1.0 | 8.421 ns | +0.420 ns | +0.042 ns | 0.26% | 40.610 mW | 39,158 with the ECO's swaps | 832,944 um2 | R43, `a255771` |
| re-implementation, `dabke_vcm_kit2` | 1.1 | 8.421 ns | +0.551 ns | +0.050 ns | 0.20% | 39.313 mW, goal at most 39.804 mW | 30,436 | 757,410 um2 | R43, `a255771` |
| spare level, `dabke_vcm_spare` | 1.2 | 8.421 ns | +1.420 ns | +0.034 ns | 0.18% | 39.784 mW, goal at most 39.804 mW | 30,436 | 772,069 um2 with the spares | R43, `a255771` |
| 143.75 MHz grade, `dabke_vcm_fast` | 1.3 | 6.956 ns | +0.201 ns | +0.041 ns | 0.20% | 47.504 mW, goal at most 48.050 mW | 30,883 | 775,095 um2 with the spares | R43, `a255771` |
| derivative with 8 KB buffers, `dabke_vcm_8k` | 1.4, not released | 8.421 ns | +0.285 ns | +0.028 ns | 0.11% | 40.124 mW, goal at most 42.679 mW | 31,705 | 783,001 um2 of logic, goal at most 784,780 um2 | R43, `a255771` |

Each row's figures come from the level's whole sign-off in R43, and a fresh clone of `a255771` rebuilds each level to the DEF that signed it off. The current release, 1.3 (`5d91666`), rebuilds its six levels to the DEFs of its own runs from its own commit (R37). The full table, with each target, every level's result against it and the source of each figure, is in `doc/targets.rst` ("Targets and results by level"), which also holds the port, crossing, function, floorplan and spare-cell figures.

The run records in `runs/` give each figure's source and the reports behind it, and `runs/signoff.csv` holds the figures that sign-off compares each run with.

## Hand-off views

`make views` writes six sets with the same file names: `build/views/dabke_vcm/` for the frozen release (installed kit), `build/views/dabke_vcm_eco/` for the ECO release, `build/views/dabke_vcm_kit2/` for the re-implementation, `build/views/dabke_vcm_spare/` for the spare level, `build/views/dabke_vcm_fast/` for the 143.75 MHz grade and `build/views/dabke_vcm_8k/` for the derivative with 8 KB buffers (the last five for the kit update, each built once its database exists). The spare, grade and derivative sets add the spare-cell list `dabke_vcm_spares.tsv` (instance, cell, island, place, orientation and tied pins). The integration notes give the details and the differences between the sets.

| View | File | Made from |
|---|---|---|
| layout | `dabke_vcm.gds` | the routed DEF merged with the kit's cell and SRAM layouts |
| abstract | `dabke_vcm.lef` | the final database: outline, signal pins, supply straps, obstructions |
| netlist | `dabke_vcm.v` | the final database, without fill |
| parasitics | `dabke_vcm_<corner>.spef` | extraction with the set's rules, capacitance scaled as sign-off does at that corner |
| timing model | `dabke_vcm_<corner>.lib` | the final database with that corner's SPEF and Liberty, one corner per session |
| constraints | `dabke_vcm_func.sdc`, `dabke_vcm_shift.sdc` | each mode's constraints, written back with plain reference pins |
| pin order | `dabke_vcm_pins.txt` | edge, name, centre and layer of each signal pin |
| spare cells (spare, grade and derivative sets only) | `dabke_vcm_spares.tsv` | the layout's spare list, each instance found in the final DEF at its place |

The ECO set differs in its netlist, parasitics and models: it has no banned cell, 50,030 instances against 35,349, +0.420 ns of setup at the slow corner against +0.891 ns, and 40.610 mW against 39.428 mW (R43). Outline, pins, pin order, macros, supply straps and clock trees are the same, so the chip can take either set. The re-implementation's set has the same outline, pins, pin order, macros and supply straps on a new netlist, placement and clock trees, with 40,975 instances, +0.551 ns of setup and 39.313 mW, so the chip can take it in place of the ECO's set on the updated kit. The spare level's set keeps the same outline, pins, pin order, macros and supply straps again, with 832 spare cells in 32 islands, its free-load taps and 66,986 decap cells in the rows, +1.420 ns of setup and 39.784 mW, so it is a drop-in for the ECO's and the re-implementation's sets on the updated kit, and a later logic fix can be taken on it in metal only. The grade's set is the spare set's drop-in for a chip that runs `clk_core` at 143.75 MHz: same outline, pins, pin order, macros and supply straps, a new netlist from the grade's synthesis with its RTL change, +0.201 ns of setup at 6.956 ns, 47.504 mW and 0.20% IR drop (R43). On the layout of R34 the block kept only +0.356 ns of setup at `clcw_data` at its faster clock, and its timing model gave +0.333 ns there with sign-off's OCV (R39; integration notes, "The 143.75 MHz grade's set"); the port comparison has not run on R43's views. The derivative's set is not a drop-in for any other: its outline (4884.00 x 1220.94 um), pin coordinates, LEF, spare list and two-port macro (`RM_IHPSG13_2P_1024x32_c2_bm_bist`) are its own, on the same pin names, edges, order and layers, at 118.75 MHz only (integration notes, "The derivative's set"; views QA R43, port comparison R41).

## Known weaknesses

- Hold at the fast corner has +0.060 ns of margin in the frozen design, +0.042 ns in the ECO and +0.050 ns in the re-implementation, on input-port paths (R43). Since R39 the timing models carry sign-off's 5% OCV in their input checks, and the port comparison finds every set's input hold within 0.071 ns of sign-off (integration notes, "Port timing").
- The ECO's setup margin at the slow corner is +0.420 ns, against +0.891 ns before the kit update (R43).
- The end FIFO's newest-entry read needs every `clk_ingress` cycle to be at least 0.6 ns longer than every `clk_core` cycle. The write-pointer skew and capture window behind that figure (`S + w` of 0.147 ns frozen, 0.157 ns ECO, 0.191 ns re-implementation, 0.216 ns spare level, 0.222 ns grade and 0.230 ns derivative in R43) are measured from sign-off timing, not constrained in the flow. `make clock-skew` fails when the skew plus the capture window exceeds 0.6 ns, and the re-implementation's own checks run it. Simulation shows only the part without skew (run record R13).
- The power goal of the re-implementation is met by 0.49 mW and that of the spare level by 0.020 mW (R43), with activity from a simulation without cell delays, so glitch power is left out. Synthesis weighed power with random input activity, not the workload's.
- The re-implementation repairs setup with a margin of 0.35 ns taken from the flow's offset against sign-off in R06 and R14, but on this level the flow read less slack than sign-off at global route and no path came within the margin, so the margin did not act (run record R20). The specification says why it stays. Since R43 the spare level repairs setup up to its goal of 1.0 ns, and the re-implementation gives the slack left after the clock tree back to power.
- Sign-off's setup figure in `shift` is its worst recovery check on a reset pin, which is below the worst setup check in that mode (run record R17). The full table in `doc/targets.rst` gives the figure as reported.
- The read-bounds check (`make bounds-sim`, in CI) shows that no end-FIFO or header read passes the end of its array over the bench's runs. It runs in a two-state simulator, so the header's check, which only an unknown channel number could break, cannot fail there, and three reset runs never wrap the head index. The bench's own checks do not see a read past the end of the end FIFO's tail (run record R22).
- The spare level's hold at the fast corner is +0.034 ns on an ingress input path (R43). The metal-only trial's was +0.022 ns on the scan hop from its new flip-flop on an ungated leaf to a successor behind a clock gate (R27); a real fix of that kind should check its scan output's hold and may take a spare buffer there. The trial's script did not fit the layout of the mended RTL, and it runs at `701fa1d`.
- The spare level's timing views are up to 0.123 ns optimistic against sign-off (setup in `func` at the fast corner), inside the views QA's 2% of the period (R43). On the layout of R26 they were 0.163 ns optimistic at the typical corner on the `clcw_data` input path, and its port model, with OCV since R39, 0.082 ns optimistic for setup at `clcw_data` at the slow corner (integration notes, "Port timing"); the port comparison has not run on R43's views. Its SDC picks the port budgets' reference registers over all three corners, unlike the released sets.
- Some free-load taps hang on nets far from their island (up to 488 um for the `clk_ingress` reset at `spare_i06`), since no net of that kind with room lay nearer. The tap's output is at the island, but its input wire is long.
- The spare flip-flops are held in reset with their clock tied low, so a fix must cut their ties before use, and the 300 um reach and free-load distances are measured from island centres to cell centres, not along routes.
- The decap window check tiles the core on a fixed 200 um grid, so a window that straddles two tiles is not judged as one, and the tiles at the core's edges are smaller.
- The SRAMs are clocked about 1 ns early from the clock trunks on purpose (see the specification, "Floorplan and clocking").
- The 143.75 MHz grade has +0.201 ns of setup at the slow corner, on the end-FIFO walker (R43). Its macros' slowest read access is 6.607 ns without derate, 0.140 ns inside the cycle less its uncertainty; 150 MHz is out of reach of these macros (specification, "143.75 MHz speed grade").
- The grade's `srcK_ready` is an AND of three ingress registers rather than one register, a change made in its RTL copy only (`fast/rtl.patch`) so that ready falls within four core cycles of a core reset at 6.956 ns. The change alters a port's function, so it is not proved equal to the released RTL; the locked bench, coverage and mutants cover it at the grade's period (in CI and R34). The released levels keep the old port, which meets the bench at 8.421 ns only.
- At 6.956 ns the `clcw_data` input keeps +0.356 ns of setup inside the block at the slow corner. The grade's timing model gives +0.333 ns there since R39, when the models took sign-off's OCV; before, it gave +0.670 ns. A chip that also sets check derates on the block's instance would count the block's OCV twice (integration notes).
- The grade's views are within the QA's 2% of the period at every corner (R43). Why on the layouts of R34 and R26 its `clcw_data` figure at the typical corner was 0.029 ns optimistic where the spare set's was 0.163 ns was not worked out; both sets' reference registers lay within 5 ps of the mean latency there.
- A free-load tap slows the clock leaf that it hangs on. The grade and, since R43, the spare level size a tapped leaf's driver up to `sg13g2_buf_4`, and the derivative to `sg13g2_buf_8`, whose taps reach up to 484 um; without that the spare level read 319.2 ps of `clk_ingress` skew and the derivative 319.3 ps of `clk_core` skew against the own check's 300 ps (R43). The derivative now reads 204.8 ps and 268.9 ps.
- Sign-off's RTL check on the grade rests 24 of 23,885 compare points (the FECF's CRC registers) on 20,000 random cycles rather than a proof (R34 note).
- The SRAM cycle check reads the macros' Liberty tables through the timer at the layout's clock slew and output load. It does not model the macros beyond their Liberty.
- Static IR drop is judged with ideal supplies on the block's TopMetal1 straps.
- The message model of go-back-N runs at a window of 2 and modulus 4 only, and the retransmit RTL was written alongside the models rather than after them.
- Two surviving mutants cannot be seen at the ports (run record R11 gives the reasons), and since R43 a third: the end FIFO's release-code synchronizer in `u_vc2` left without reset, which is clocked through the ingress reset and holds the current code before the ingress side runs again. A fourth survivor of the mutant check, the second tail's completeness stuck at 0, is caught by the directed fill-timer run (`make directed-faults`), not by the locked bench.
- The locked bench asserts a reset at times computed from its register handshakes, and where such a time falls on a `clk_core` edge it samples `tx_valid` ahead of the reset's asynchronous clear. A register port that released two `clk_reg` edges sooner put one core reset of the grade's `reset_core` run on an edge, and that run failed (R43). The register port keeps the released timing; another change of the handshake's timing can hit the same race.
- The block gives buffer words back to a source only between reads of its VC, so while a VC goes out in back-to-back frames a full-rate source is held off until the VC misses a strobe: up to 1.45 us at a time without a replay, and 11.87 us in all around an eight-frame replay (`make replay-sim`, R38). The released levels keep this; the derivative's released pointer follows the read in progress.
- A retransmit request that is still set after a replay ends starts another replay (the specification, "Retransmission"), so over a return-link round trip longer than one replay the other VCs are held off again. The derivative's 8 KB covers one replay only: with a second replay a full-rate burst is held off for 8.20 us (R38). The directed run holds the flag for 2,048 core cycles; a real round trip of milliseconds would give replays back to back until the acknowledgement arrives.
- The derivative's claim needs packets averaging at least about 165 bytes: with 160-byte packets the directed run is held off for 0.38 us (R41). Its `srcK_ready` keeps two end-FIFO entries free plus one for each packet end in flight, where the block keeps four at all times.
- The locked bench's registers run fails on the derivative at `END_FIFO_DEPTH` 32, reading `FILL_COUNT` 6 where the bench's model expects 5 to 5. The bench's model cannot count a fill frame whose closing idle packet is cut after its first byte when the traffic ends before that VC's next frame; the derivative's readiness change moved the traffic onto this case. The run stays in as a listed miss in `signoff/pending`, held to that one mismatch (`8k/depth_misses.txt`); the shipped depth, 48, passes (R41).
- The derivative's logic area is 783,001 um2 against its goal of 784,780 um2, 0.23% inside it (R43). Its RTL patch takes the mends of R43 with less logic than the block's, and its synthesis gives power no weight: with the block's form of the mends and power weighed its layout read 792,648 um2.
- The derivative's setup at the slow corner is +0.285 ns, on the end-FIFO walker, after the power recovery, and its hold at the fast corner +0.028 ns, limited by the port budget as in every level (R43).
- Global routing of the derivative's final layout ended its main passes with one track of overflow on one gcell edge, and its incremental pass after the antenna repair reported an overflow of 28 before rerouting, with no figure after it; detailed routing finished with no violation (R43).
- Sign-off's power check counts a macro port's access at the square of its enable's duty, since it takes the port's enable pins as independent, so `power_mw` holds the buffer macros about 11.8 mW below their access energy in the spare level and about 16.3 mW below it in the derivative. A chip power budget should take the access energy (the specification, "Power estimate").
- The `ID` register reads the same in the derivative and the block, so software cannot tell them apart.
- The views QA compares slack, not the LEF, GDS or pin order. The port comparison (`make views-ports`) compares the timing models with sign-off at all three corners, but no chip-level timing was run with them, and it was not run again on the view sets of R43. The models' minimum period lies 0.32 to 0.33 ns above what sign-off's worst path needs, since the model writer gives no common-path credit (R39).
- The bench's copy of `END_FIFO_DEPTH` is checked against the design's default by `make depth-check`, which every bench build of make and CI runs, but not by the sign-off command's own build of the bench.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dabke_vcm.sv` is the top |
| `tb/` | self-checking testbench, reference model, the depth and clock-relation simulations, the directed replay run and the directed runs of fill readiness, the end walker, resets and buffer port collisions |
| `model/` | Murphi models of the go-back-N protocol (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift`, and the grade's, which set its period, uncertainty and crossing bound and then read the block's |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and view stages |
| `eco/` | the kit-update generator and the ECO stages on the frozen database |
| `kit2/` | the re-implementation on the updated kit: its settings and make targets, which run synthesis and the `flow/` stages in its own folders |
| `spare/` | the spare level: its settings, the stages that place the spare islands, the free-load taps and the decap, its make targets and own checks |
| `trial/` | the metal-only trial on the spare level's routed database of release 1.2: the change script, its settings and make targets, outside the build; it runs at `701fa1d` |
| `fast/` | the 143.75 MHz grade: its RTL patch, settings, design-description writer, make targets and own checks; it runs the `flow/` and `spare/` stages in its own folders |
| `8k/` | the derivative with 8 KB channel buffers: its RTL patch, settings, design-description writer, power estimate, bench targets, make targets and own checks; it runs the `flow/` and `spare/` stages in its own folders |
| `checks/` | the project's own checks that the sign-off command does not make |
| `signoff/` | sign-off configurations of the seven levels, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, the full targets table and the layout pictures |
| `runs/` | run table and records, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `tests/cases/` | test inputs and bad inputs written for the checks |

## Tools

The project needs the `signoff` command (the sign-off judge), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and its `sta`, KLayout, Verilator, ImageMagick for the pictures, and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

```
make ci
```

This is the test command. It runs, in eight lanes side by side: the lock, design, bench, mutant and coverage checks of the sign-off command for the block, for the grade on its patched RTL at 6.956 ns and for the derivative on its patched RTL; the bench at `END_FIFO_DEPTH` 16 and 32 with the clock-relation runs, for the block, the grade and the derivative, and with the read-bounds checker; the kit-update generator's bad inputs; the directed replay run's bad input and the bad inputs of the depth runs' listed-miss verdict; the directed runs of R43's mends on the block, the grade and the derivative with their bad inputs; and for the frozen design, the re-implementation, the spare level, the grade and the derivative, the flow through placement with the placed-design check, the equivalence check of the placed netlist (not for the spare level, whose netlist is the re-implementation's), the early sign-off run on the placed layout and the floorplan check. The kit update and the RTL copies of the grade and the derivative come first. It took 12 minutes (701 s, 41 of 41 steps passed) on a fresh clone of `36ccc64`.

`make signoff` rebuilds every level from the RTL: the frozen design to GDS, the kit-update ECO on its database, the re-implementation (`make kit2`), the spare level (`make spare`), the 143.75 MHz grade (`make fast`) and the derivative with 8 KB buffers (`make 8k`), and the six sets of hand-off views. It then runs the six levels' whole sign-offs side by side (`signoff/dabke_vcm.toml`, `signoff/dabke_vcm_eco.toml`, `signoff/dabke_vcm_kit2.toml`, `signoff/dabke_vcm_spare.toml`, `signoff/dabke_vcm_fast.toml` and `signoff/dabke_vcm_8k.toml`), three checks at a time each (`SIGNOFF_THREADS`), each followed by its own checks (`make signoff-own`, `eco-own`, `kit2-own`, `spare-own`, `fast-own` and `8k-own`), with a log of each in `build/signoff-logs/` and a verdict line each at the end, and the views QA (`make views-qa`) last. The own checks' bad inputs are `make signoff-own-faults`, `make eco-own-faults`, `make kit2-own-faults`, `make spare-own-faults`, `make fast-own-faults` and `make 8k-own-faults`. `make directed-sim` runs the directed cases of fill readiness, the end walker, register access and the write port over resets, and buffer port collisions on the block, the grade and the derivative, and `make directed-faults` their bad inputs, each of which takes one mend of R43 back out of a copy of `rtl/`. `make replay-sim` runs the directed replay run on the derivative and the block, `make 8k-depth-sim` the bench on the derivative at depths 16 and 32, and `make 8k-power-estimate` derives the derivative's power goal from the spare level's sign-off. `make fast-retime-spare` and `make fast-power-baseline` time and measure the spare layout at the grade's period, `make fast-depth-sim` runs the bench at the grade's period, and `make kit2-power-frozen` measures the frozen layout's power under the updated extraction rules that the re-implementation's power goal starts from. For five levels it took 149 minutes from a fresh clone (R28): 5 for the builds and views, 136 for the sign-offs and own checks, and 8 for the views QA; with six levels it took 176 minutes (R36): 8 for the builds and views, 148 for the sign-offs and own checks, and 25 for the views QA; with seven levels 272 minutes (R42): 12 for the builds and views, 230 for the sign-offs and own checks, and 37 for the views QA. It has not run as a whole on R43's six levels, whose sign-offs ran one by one. The sign-offs run at most three at once (`SIGNOFF_PARALLEL`), since all five at once ran out of the machine's 47 GB. `make release` is the same with the sign-off command's release bars, which leave out the kit's extra DRC rules at this size; for five levels it took 74 minutes from a fresh clone (R29), and for six 103 minutes (R37): 6 for the builds and the frozen views, 72 for the sign-offs and own checks, and 25 for the other view sets and the views QA. `make views` writes the frozen views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and pin order) into `build/views/dabke_vcm/`, and the ECO's, the re-implementation's, the spare level's and the grade's into their own folders once their databases exist; the integration notes list them. `make model` runs the protocol models.
