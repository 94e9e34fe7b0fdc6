# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Routed block: SRAM rows along the north and south edges, TopMetal1 straps, logic in the central band](doc/images/hic_routed.png)

The picture shows the routed design of run `signoff_eco`: ring buffers and the spectrum memory along the north
edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west interior.

## RTL freeze

The RTL is frozen at commit `5517185`, and the outline was fixed from the area measured then
(2,581.92 x 1,844.64 um, 4,762,713 um2, `doc/floorplan.rst`). A later RTL change needs a reason from a report,
a review finding or a failing test, written in its commit.

## Targets and results

The figures come from run `signoff_eco` (records in `runs/`): the frozen RTL with the flow of commit `1fd41d6`,
whose later commits change only the own checks, the IR feed points and documents. Sign-off is `signoff run
signoff/hic.toml` and the project's own checks are `make own-checks`. The block is **not signed off**: the run
ended SIGNOFF FAIL, but only on rows of the pending list that no longer fail (those rows are removed now). Every
item that still fails is listed in `signoff/pending` with its figure, so the same layout should end SIGNOFF OPEN;
that has not been run.

| Target (the specification's) | Limit | Measured | Check |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, max RC, 5% OCV, 3% uncertainty) | 10 ns, slack >= 0 | +0.012 ns WNS, 0 TNS | sign-off |
| Setup at typical and fast, and in shift mode (40 ns) | slack >= 0 | +3.62 ns typical, +4.22 ns fast; shift +4.84 ns at slow | sign-off |
| Hold, slow / typical / fast, both modes | slack >= 0 | +0.086 / +0.054 / -0.015 ns (2 endpoints, bank 0 `A_ADDR`) in both modes | sign-off |
| Symbol throughput | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin and METRIC of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| Cells at synthesis | about 31,000 (ceiling 62,000) | 42,503 logic cells flat at `LANES = 1` | sign-off `size` |
| Outline and utilization | 1.4:1, 52% | 2,581.92 x 1,844.64 um (4,762,713 um2), 51.7% | `make check-utilization` |
| Clock insertion and skew, every corner and mode | 2.7 ns, 0.6 ns | 3.37 / 2.12 / 1.49 ns and 1.07 / 0.65 / 0.48 ns at slow / typ / fast | `make check-clock-tree` |
| Static IR drop, fed at the chip's TopMetal2 crossings (180 um) | 2.5% per rail | 0.04% (0.48 mV), fed at 340 VDD and 344 VSS points | sign-off `ir` |
| DRC (kit deck, main and extra rules) and LVS | clean, no waiver | 0 markers; LVS passes | sign-off |
| Antennas, slew, capacitance, fanout | none | none over the limits | sign-off |
| Power on the sustained workload | recorded | 24.12 mW (10.22 mW clock) | sign-off `power` |
| Idle standard-cell power | 15% of full load | 6.11 mW against 24.73 mW, 24.7% | `make idle-power` |
| TopMetal2 shapes, TM2.bR | none | 0 shapes | `make check-topmetal2` |
| Scan shift through all eight chains | every chain | passes (73, 6 x 841 and 838 flops) | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | `make four-state` |
| RTL against the final netlist | every register | 61 of 6,034 registers differ, every output proved equal | sign-off `rtl` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 100% | sign-off `mutants` |
| Coverage | 90% lines and branches | 96.9%, 95.1% | sign-off `coverage` |
| Host suppression over the sideband bins (model) | none set | 13.4 dB, 14.1 dB after 600 symbols | `model/suppression.py` |

## Status

Closed: the specification and documents, the bit-exact model, the full RTL at `LANES = 1` frozen, the testbench,
mutants and coverage (both in CI), constraints for the `func` and `shift` modes, and the build from synthesis to
GDS on our own floorplan, power grid, scan chains and clock tree with a scripted routed repair. Routing, DRC,
LVS, antennas, electrical limits, crossings, equivalence and the gate-level bench pass, setup is met at every
corner in both modes, and the own scan, four-state, utilization and TopMetal2 checks pass.

Open (each with its figure in `signoff/pending`):
- hold misses by 0.015 ns on two bank address inputs at the fast corner, after the reroute that follows the
  routed repair;
- two bin output port registers sit 0.51 ns from the clock mean, against 0.5 ns;
- the RTL comparison fails on 61 registers whose next states synthesis restructured, with every output proved
  equal;
- the clock tree misses insertion and skew at the slow and typical corners, because every register sits behind
  two nested clock gates and the tree builder pads the shallower branches (`runs/clock_tree_experiments.rst`);
- idle power is 24.7% of the workload against 15%, most of it the ungated part of the clock tree;
- the cell count is over the planned 31,000 (review finding R8), and the channel estimate follows SPIKE_VALUE
  rather than the channel (review finding C6).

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
| `scripts/` | own checks (floorplan, clock tree, utilization, TopMetal2, scan shift, four-state, idle power), outline and IR feed points |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan, RTL structure, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The block needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing, is

    signoff run signoff/hic.toml --only lock,design,bench,mutants,coverage --out build/signoff-test -j 8

CI (`.ci/run`) then runs the flow through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. `make flow` runs the flow to GDS (about 72 minutes at 8 threads, 35 of them in the
routed repair). `make signoff` rebuilds from a clean checkout, writes the IR feed points, runs the whole sign-off
with `--record` (about 50 minutes more) and then `make own-checks` (about 20 minutes), which runs each own
check and the bad input that it must refuse.
