# Sabie-C2C

Sabie-C2C is the chip-to-chip link bridge of a many-core server die, implemented in ASAP7. An AXI4 slave at 1.125 GHz (128-bit data, 48-bit address, 8-bit ID) takes requests from the on-die mesh, cuts them into 64-byte packets, translates them through a 256-entry window table and sends them over a 16-lane link at 1.0 GHz. Read data returns on a forwarded receive clock and leaves the R channel in AXI order per ID, through 32 read tags and a return buffer. A doorbell mailbox runs in each direction, and a 250 MHz register ring carries control, status and window table writes. The block holds eight SRAM macros and is closed in functional, scan-shift and at-speed capture modes.

![Placed layout, place-2](doc/layout.png)

The block is **not signed off**. The RTL, testbench, models and the flow through detailed placement are complete; clock trees, routing, GDS and the full `signoff` run are open. Figures below name the run and commit that made them.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup at SS, placement | WNS within 5% of 888.9 ps (-44 ps) | +5.3 ps | place-2, a4918d5 |
| link_clk setup at SS, placement | within 5% of 1000 ps (-50 ps) | +151.8 ps | place-2, a4918d5 |
| rx_clk setup at SS, placement | within 5% of 1000 ps | +229.2 ps | place-2, a4918d5 |
| ring_clk setup at SS, placement | met | +1,351.2 ps | place-2, a4918d5 |
| placed cells | about 50,000 (estimate) | 30,577 at `READ_TAGS` = 32 | place-2, a4918d5 |
| SLVT share | at most 28% of cells | 2.8% | place-2, a4918d5 |
| starting utilization | 54% | 54.0% | place-2, a4918d5 |
| outline | 1.6:1, long edges west and east | 95.968 x 153.548 um (1.60:1) | place-2, a4918d5 |
| M7 reservation | a third of the tracks | 512 of 1,500 (34.1%), symmetric | place-2, a4918d5 |
| write throughput | 5 link cycles per 64-byte write | 5.00 | bench workload |
| read throughput | full link | 5.01 link cycles per 64 bytes | bench workload |
| credit return | at most 10 link cycles from the RX FIFO pop | 10.8, an upper bound measured at the ports (open) | bench workload |
| OCC | two full-width pulses per trigger, none in shift | 2 per trigger over 300 rounds, 0 in shift | make occ-sim |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | make ci, f5ddc60 |
| coverage | 90% of lines and branches | 99.5% and 98.7% | make ci, f5ddc60 |
| setup and hold in all modes at SS and FF | met after routing | not run | open |
| insertion delay and skew | 350 ps and 80 ps per domain | not run | open |
| static IR drop | 3% per rail at SS | not run | open |

## Closed and open

Closed: the specification (doc/), both Murphi models (`make model`), the reference model, the full RTL at `READ_TAGS` = 32, the 12-run bench, the OCC, four-state reset and scan shift simulations with their bad cases, the constraints of every mode, and the flow through detailed placement with the floorplan check. On a clean clone at commit f5ddc60, `make ci` passed in 8 min 50 s: signoff lock, design, bench, coverage (99.5% of lines, 98.7% of branches) and mutants (29 of 30 and 20 of 20 caught) pass, and the early sign-off run on the placed database passes sdc, constrained and exceptions in all three modes.

Open, with the reasons in `signoff/pending` and the run records in `runs/`: the credit return figure, clock trees, routing, GDS, the hand-off views (LEF, Liberty per mode, SPEF, final netlist) and every sign-off check after placement (gate-level simulation, equivalence, crossings, timing in all modes at SS and FF, power, IR drop, DRC and LVS). RTL freeze has not been declared, since the clock tree and routing runs that may call for RTL changes have not been made.

## Use

The installed `signoff` command is the project's sign-off and is required; only SIGNOFF PASS is signed off. OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog and KLayout are used from the machine, with the ASAP7 platform of the installed flow scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement, the early sign-off run on the placed database, the floorplan check, the OCC and four-state reset simulations with their bad cases, then signoff lock, design, bench, coverage and mutants |
| `make bench` | signoff lock, design and bench only |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make model` | the Murphi models of the link and the tag tracker (outside CI; needs the rumur package) |
| `make occ-sim`, `make reset4-sim`, `make scan-sim` | the project's own simulations; each has a `-bad` target that must see it fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sabie_c2c.sv` is the top |
| `macros/` | the simulation model of fakeregfile_128x64, whose kit model has the wrong ports |
| `model/` | Murphi models and the transaction-level reference model |
| `tb/` | the self-checking top-level testbench and the far-die model |
| `constraints/` | one SDC per sign-off mode and the flow's merged SDC |
| `flow/` | the Tcl flow library and the block's setup, floorplan, power grid, placement and later stages |
| `tests/` | the project's own simulations and checks; `tests/cases/` holds the bad inputs |
| `signoff/` | the locked limits, the configuration and the pending list |
| `doc/` | plan, interface, design review, models, integration notes, test programming note |
| `runs/` | the table of runs and a record of each run that decided something |
