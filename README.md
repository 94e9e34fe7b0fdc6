# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Placed block: SRAM rows along the north and south edges, TopMetal1 straps](doc/images/hic_placed.png)

The picture shows the placed design (run `place_booth`): ring buffers and the spectrum memory along the north
edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west interior.

## Targets and results

The figures come from the commit that carries this README, from the runs named in the last column
(records in `runs/`). The block is **not signed off**: it has not yet been through a full `signoff run`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV, 3% uncertainty) | 10 ns, slack >= 0 | +0.28 ns WNS, 0 TNS after placement, ideal clocks | `place_booth` |
| Hold at slow and fast | slack >= 0 | -0.68 / -0.28 ns before the clock tree (SRAM inputs) | `place_booth` |
| Symbol throughput | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin of 12 runs | `signoff --only bench` |
| Cells at synthesis | about 31,000 (ceiling 62,000) | 42,594 flat at `LANES = 1` (45,641 by unit) | `unit_count` |
| Outline | 1.4:1, 52% utilization | 2,556.00 x 1,825.74 um, 50.6% placed | `place_booth` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | `signoff --only mutants` |
| Coverage | 90% lines and branches | 96.9%, 95.1% | `signoff --only coverage` |
| Host suppression over the sideband bins (model) | none set | 13.4 dB, 14.1 dB after 600 symbols | `model/suppression.py` |
| Clock insertion and skew | 2.7 ns, 0.6 ns | not yet measured | |
| Idle standard-cell power | 15% of full load | not yet measured | |
| Static IR drop | 2.5% per rail | not yet measured | |
| DRC, LVS, antennas | clean, no waiver | not yet run | |

## Status

Closed: the specification, the interface and review documents, the bit-exact model, the full RTL at
`LANES = 1`, the top-level testbench (all twelve runs bit-exact, METRIC exact), mutants and coverage above their
bars, constraints for the `func` and `shift` modes, and the flow through detailed placement on our own
floorplan, power grid and scan chains, with placed setup timing met at the slow corner.

Open:
- the clock tree, routing, GDS and the first full sign-off run in both modes;
- hold at the SRAM inputs, to be repaired after the clock tree (review finding R9);
- the cell count is 47% over the planned 31,000 (review finding R8), because a lane and the host-band prefilter
  came out larger than planned;
- the channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel, so suppression
  depends on the host level and strong echoes cap it (review finding C6, no fix within the statement of work's
  estimate);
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
| `scripts/` | own checks (floorplan and scan targets, flow reports) and report helpers |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan, RTL structure, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The block needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing, is

    signoff run signoff/hic.toml --only lock,design,bench,mutants --out build/signoff-test -j 8

CI (`.ci/run`) then runs the flow through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. `make flow` runs the flow through detailed placement.
