# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Routed block: SRAM rows along the north and south edges, TopMetal1 straps, logic in the central band](doc/images/hic_routed.png)

The picture shows the routed design of run `signoff_final`: ring buffers and the spectrum memory along the north
edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west interior.

## Release 1.0

Release 1.0 is signed off. Its figures come from run `signoff_final` (`runs/signoff_final.rst`), one
`make signoff` from a clean clone of commit `dbce5a9` with an empty `build/`: sign-off ended **SIGNOFF PASS**
with every check passed, and every own check passed with the bad input that it must refuse. The release bars
(`signoff run signoff/hic.toml --release`, run `signoff_release`) also ended SIGNOFF PASS on that layout. The
pending list is empty. Later commits change documents, the run record and the views checks' shared report
procedures (run again on the same layout). `doc/release.rst` gives what the release holds and its known
weaknesses.

## Targets and results

| Target (the specification's) | Limit | Measured | Check |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, max RC, 5% OCV, 0.3 ns uncertainty) | 10 ns, slack >= 0 | +0.026 ns WNS, 0 TNS | sign-off |
| Setup at typical and fast, and in shift mode (40 ns) | slack >= 0 | +3.71 ns typical, +4.41 ns fast; shift +5.03 ns at slow | sign-off |
| Hold, slow / typical / fast, both modes | slack >= 0 | +0.269 / +0.169 / +0.074 ns | sign-off |
| Port budgets and port skew | met, 0.5 ns | met, 0.202 ns | sign-off `clocks` |
| Symbol throughput | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin and METRIC of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| RTL and synthesis against the final netlist | every register | every register, output, clock and macro input | sign-off `rtl`, `equiv` |
| Cells | synth_cells at most 1.5 x 62,000 | 89,565 synth_cells (43,633 logic cells, R8) | sign-off `size` |
| Outline and utilization | 4,762,713 um2 at most, 52% | 2,581.92 x 1,844.64 um (4,762,713 um2), 51.1% | sign-off `goals`, `make check-utilization` |
| Clock insertion and skew, every corner and mode | 2.7 ns, 0.6 ns | 2.14 / 1.38 / 0.94 ns and 0.56 / 0.38 / 0.26 ns at slow / typ / fast | `make check-clock-tree` |
| Static IR drop, fed at the chip's TopMetal2 crossings (180 um) | 2.5% per rail | 0.034% (0.41 mV), fed at 340 VDD and 344 VSS points | sign-off `ir` |
| DRC (kit deck, main and extra rules) and LVS | clean, no waiver | 0 markers; LVS passes | sign-off |
| Antennas, slew, capacitance, fanout | none | none over the limits | sign-off |
| Power on the sign-off workload | recorded | 17.59 mW (4.20 mW clock) | sign-off `power` |
| Idle standard-cell power | 15% of full load | 2.10 mW against 17.80 mW, 11.8% | `make idle-power` |
| TopMetal2 shapes, TM2.bR | none | 0 shapes | `make check-topmetal2` |
| Scan shift through all eight chains | every chain | passes (73, 6 x 843 and 839 flops) | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| Hand-off views against the layout | within 5 ps | largest difference 1.72 ps, LEF pins equal | `make check-views` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | sign-off `mutants` |
| Coverage | 90% lines and branches | 96.9%, 95.2% | sign-off `coverage` |
| Host suppression over the sideband bins (model) | none set | 13.4 dB, 14.1 dB after 600 symbols | `model/suppression.py` |

The logic cell count is the project's own figure, without ABC's buffers; the specification derives it under
Sizes and margins.

## RTL freeze

The RTL was frozen at commit `5517185`, and the outline was fixed from the area measured then
(`doc/floorplan.rst`). One change followed, with the layout's idle power as its reason (commit `26aa20d`): the
input queue and the sequencer records load only when their next state differs. A later RTL change needs a
reason from a report, a review finding or a failing test, written in its commit.

## Status

Closed: everything the statement of work asks of the block, from the specification and model to the signed-off
layout, its hand-off views (`make views`) and the integration notes. Nothing is pending.

Known weaknesses, none of them a sign-off failure:
- the channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6),
  so suppression depends on the host level and is capped by strong echoes;
- four surviving mutants, none visible at a port (`doc/verification.rst`);
- the cell count is 41% over the planned 31,000 (review finding R8);
- setup at slow keeps 0.026 ns, on the lane's tap loop, and the clock skew at slow keeps 0.04 ns of its limit.
- the tree builder leaves 22 dummy-load inverters on the root nets that drive nothing (0.011 mW while idle).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hic.sv` is the top |
| `tb/` | the self-checking top-level testbench, and the benches of the scan, four-state and power checks |
| `model/` | the bit-exact reference model, the case generator, the suppression run and model checks |
| `tests/cases/` | stimulus and expected bins written by `model/make_cases.py`, and the bad inputs of the own checks |
| `tests/unit/` | unit testbenches of the front, back, engine, prefilter and APB handshake |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and its Tcl hooks: synthesis, floorplan, pins, power grid, scan, clock tree, routed repair |
| `scripts/` | own checks (floorplan, clock tree, utilization, TopMetal2, scan shift, four-state, idle power, views), hand-off views, pictures, outline and IR feed points |
| `mk/` | make rules of the hand-off views and the layout pictures |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan with clocking, RTL structure, verification, design review, integration notes, power, release |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The block needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy, ImageMagick for the pictures, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing, is

    signoff run signoff/hic.toml --only lock,design,bench,mutants,coverage --out build/signoff-test -j 8

CI (`.ci/run`) then runs the flow through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. `make flow` runs the flow to GDS (about 50 minutes at 8 threads, most of it in
the routed repair). `make signoff` rebuilds from a clean checkout, writes the IR feed points, runs the whole
sign-off with `--record` (about 40 minutes more), builds the hand-off views (`make views`, into `build/views/`)
and then runs `make own-checks` (about 25 minutes), which runs each own check and the bad input that it must
refuse. `make images` redraws the pictures in `doc/images/` from the final layout.
