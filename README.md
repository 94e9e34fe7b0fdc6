# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Routed block: SRAM rows along the north and south edges, TopMetal1 straps, logic in the central band](doc/images/hic_routed.png)

The picture shows the routed design of run `route_first`: ring buffers and the spectrum memory along the north
edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west interior.

## RTL freeze

The RTL is frozen at commit `5517185`, and the outline was fixed from the area measured then
(2,581.92 x 1,844.64 um, 4,762,713 um2, `doc/floorplan.rst`). A later RTL change needs a reason from a report,
a review finding or a failing test, written in its commit.

## Targets and results

The figures come from the runs named in the last column (records in `runs/`), made on the RTL and flow of
commit `5cffa63` with the clock-tree hooks as they stood before commit `f2a5bb0`. The block is
**not signed off**: the first full `signoff run` (run `signoff_first`) ended SIGNOFF FAIL, and every item that
failed is listed in `signoff/pending` with its figure. A run after the last hook change (SRAM clock pins moved
up the tree and a design repair after the tree, in `flow/post_cts.tcl`) has not been made.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, max RC, 5% OCV, 3% uncertainty) | 10 ns, slack >= 0 | +0.017 ns WNS, 0 TNS | `signoff_first` |
| Setup at fast, and in shift mode (40 ns) | slack >= 0 | +4.30 ns fast; +4.81 ns shift at slow | `signoff_first` |
| Hold, slow / typical / fast, both modes | slack >= 0 | -0.333 / -0.230 / -0.197 ns (SRAM inputs mostly) | `signoff_first` |
| Symbol throughput | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin and METRIC of 12 runs | `signoff --only bench` |
| Cells at synthesis | about 31,000 (ceiling 62,000) | 42,594 flat at `LANES = 1` (45,641 by unit) | `unit_count` |
| Outline and utilization | 1.4:1, 52% | 2,556.00 x 1,825.74 um, 53.0% routed | `signoff_first` |
| Clock insertion and skew at slow | 2.7 ns, 0.6 ns | 3.42 ns mean arrival, 1.03 ns skew | `signoff_first` |
| Static IR drop (fed over all TopMetal1 straps) | 2.5% per rail | 0.04% | `signoff_first` |
| DRC (kit deck, main and extra rules) and LVS | clean, no waiver | 0 markers; LVS passes | `signoff_first` |
| Antennas | none | 15 nets (worst ratio 333.7) | `signoff_first` |
| Power on the sustained workload | recorded | 28.97 mW (13.86 mW clock) | `signoff_first` |
| Idle standard-cell power | 15% of full load | not yet measured | |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | `signoff --only mutants` |
| Coverage | 90% lines and branches | 96.9%, 95.1% | `signoff --only coverage` |
| Host suppression over the sideband bins (model) | none set | 13.4 dB, 14.1 dB after 600 symbols | `model/suppression.py` |

## Status

Closed: the specification, the interface, verification and review documents, the bit-exact model, the full
RTL at `LANES = 1`, the top-level testbench (all twelve runs bit-exact, METRIC exact), mutants and coverage above
their bars, constraints for the `func` and `shift` modes, and one build from synthesis to GDS on our own
floorplan, power grid, scan chains and clock tree, with routing, DRC and LVS clean and setup met at every
corner in both modes.

Open (each with its figure in `signoff/pending`):
- hold at the SRAM inputs and a few register paths (review finding R9), slew and capacitance at a few SRAM
  pins, one clock-gate root over the fanout limit, 15 antenna nets, one net without parasitics, and the RTL
  comparison of 243 registers;
- the clock tree misses the insertion and skew targets, because every register sits behind two nested clock
  gates;
- the cell count is 47% over the planned 31,000 (review finding R8): a lane and the host-band prefilter came
  out larger than planned;
- the channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel, so suppression
  depends on the host level and strong echoes cap it (review finding C6);
- own scripts for scan shift, four-state reset, clock insertion and skew, idle power and the TopMetal2 rule;
- RTL freeze and the outline as a locked goal.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hic.sv` is the top |
| `tb/` | the self-checking top-level testbench and the behavioural clock-gate model for own simulations |
| `model/` | the bit-exact reference model, the case generator, the suppression run and model checks |
| `tests/cases/` | stimulus and expected bins written by `model/make_cases.py` |
| `tests/unit/` | unit testbenches of the front, back, engine, prefilter and APB handshake |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and its Tcl hooks: synthesis, floorplan, pins, power grid, scan |
| `scripts/` | own checks (floorplan and scan targets, flow reports) and report scripts |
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
the floorplan and scan check. `make flow` runs the flow to GDS (about 33 minutes at 8 threads), and `make signoff` rebuilds from a clean
checkout and runs the whole sign-off (about 50 minutes more).
