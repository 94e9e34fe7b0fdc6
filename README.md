# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Routed block: SRAM rows along the north and south edges, TopMetal1 straps, logic in the central band](doc/images/hic_routed.png)

The picture shows the routed design of release 1.1 (run `signoff_1_1`): ring buffers and the spectrum memory
along the north edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west
interior.

## Releases

| Release | Commit | Layout run | Sign-off | Release bars |
|---|---|---|---|---|
| 1.0 | `dbce5a9` | `signoff_final` (`runs/signoff_final.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_release` from `d89a310` |
| 1.1 | `a1cc191` | `signoff_1_1` (`runs/signoff_1_1.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_1_1_release` from `a63ff7b` |
| ECO `revision_metal1` on 1.1 | `a63ff7b` | `eco_revision_metal1` (`runs/eco_revision_metal1.rst`) | SIGNOFF PASS, frozen base layers | not a release |

Each release's layout run is one `make signoff` from a clean clone of its commit with an empty `build/`, in which
sign-off ended SIGNOFF PASS and every own check passed along with the bad input that it must refuse. The ECO
ran on the layout of release 1.1 with the ECO targets of commit `a63ff7b`. This README's figures come from those
runs, and the document files from the commit that lands them. Release 1.1 adds:

- the read-only register REVISION at 0x30 (major 1, minor 1, metal 0), each bit from a kit tie cell of its own
  with a tie of the other value placed beside it, so a new metal revision changes wiring only;
- 74 clusters of spare cells over the logic (2.0% of the standard-cell area, every logic cell within 225 um of
  a cluster), placed by plan and fixed before global placement, and checked by `make check-spares`
  (`doc/floorplan.rst`);
- a scripted metal-only ECO stage on the signed-off database (`make eco`, `doc/eco.rst`), proven by the ECO
  `revision_metal1`, which sets REVISION's metal field to 1 by a tie swap and puts a spare inverter pair on a
  net; sign-off's frozen check shows the base layers unchanged;
- an own leaf buffer for each SRAM clock pin, no dummy loads on the root nets, and setup and hold repair on the
  extracted layout after the full reroute (`runs/spares_first.rst`);
- idle power judged at the slow corner and measured again after traffic stops (`doc/power.rst`).

To rebuild: `git checkout dbce5a9 && make signoff` gives release 1.0. `git checkout a1cc191 && make signoff`
gives release 1.1; from commit `97c5233` on, `make signoff` also builds and signs off the ECO (`make
eco-synth eco eco-signoff ECO=eco/revision_metal1`, on top of the released layout in `build/`).
`doc/release.rst` gives what each release holds and its known weaknesses.

## Targets and results

| Target (the specification's) | Limit | 1.0 (`signoff_final`) | 1.1 (`signoff_1_1`) | Check |
|---|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, max RC, 5% OCV, 0.3 ns uncertainty) | 10 ns, slack >= 0 | +0.026 ns | +0.231 ns | sign-off |
| Setup at typical and fast, and in shift mode (40 ns) | slack >= 0 | +3.71, +4.41 ns; shift +5.03 ns | +3.80, +4.45 ns; shift +4.54 ns | sign-off |
| Hold, slow / typical / fast, both modes | slack >= 0 | +0.269 / +0.169 / +0.074 ns | +0.213 / +0.093 / +0.019 ns | sign-off |
| Port budgets and port skew | met, 0.5 ns | met, 0.202 ns | met, 0.219 ns | sign-off `clocks` |
| Symbol throughput | 69,120 cycles | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | 23,827 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin and METRIC of 12 runs, RTL and both netlists | same, and REVISION | sign-off `bench`, `gatesim` |
| RTL and synthesis against the final netlist | every register | every register, output, clock and macro input | same | sign-off `rtl`, `equiv` |
| Cells | synth_cells at most 1.5 x 62,000 | 89,565 (43,633 logic cells, R8) | 89,766 (43,707 logic cells) | sign-off `size` |
| Outline and utilization | 4,762,713 um2 at most, 52% | 2,581.92 x 1,844.64 um, 51.1% | same outline, 51.5% | sign-off `goals`, `make check-utilization` |
| Clock insertion and skew, slow / typ / fast | 2.7 ns, 0.6 ns | 2.14 / 1.38 / 0.94 ns, 0.56 / 0.38 / 0.26 ns | 2.16 / 1.37 / 0.94 ns, 0.55 / 0.36 / 0.25 ns | `make check-clock-tree` |
| Static IR drop, fed at the chip's TopMetal2 crossings (180 um) | 2.5% per rail | 0.034% (0.41 mV) | 0.032% (0.39 mV) | sign-off `ir` |
| DRC (kit deck, main and extra rules) and LVS | clean, no waiver | 0 markers, LVS passes | 0 markers, LVS passes | sign-off |
| Antennas, slew, capacitance, fanout | none | none over the limits | none over the limits | sign-off |
| Power on the sign-off workload (typical) | recorded | 17.59 mW (4.20 mW clock) | 17.50 mW (4.15 mW clock) | sign-off `power` |
| Idle standard-cell power, at slow (typical) | 15% of full load | 11.77% (11.79%) | 11.71% (11.72%) | `make idle-power` |
| Idle after traffic stops, at slow (typical) | 15% of full load | 11.78% (11.79%) | 11.72% (11.72%) | `make idle-power` |
| TopMetal2 shapes, TM2.bR | none | 0 shapes | 0 shapes | `make check-topmetal2` |
| Scan shift through all eight chains | every chain | passes (73, 6 x 843 and 839 flops) | passes (same chains; spare flops in none) | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | none unknown | `make four-state` |
| Hand-off views against the layout | within 5 ps | largest difference 1.72 ps | largest difference 2.19 ps, LEF pins equal | `make check-views` |
| Spare cells at their planned places, inputs tied | every cell | (none in 1.0) | 74 clusters and 24 REVISION pairs as planned | `make check-spares` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% | sign-off `mutants` |
| Coverage | 90% lines and branches | 96.9%, 95.2% | 97.3%, 95.6% | sign-off `coverage` |
| Host suppression over the sideband bins (model) | none set | 13.4 dB, 14.1 dB after 600 symbols | same RTL function | `model/suppression.py` |

The 1.0 idle figures at slow and after traffic were measured later, with the script of release 1.1 and the bench
without its REVISION reads, on the layout of `signoff_final` (`doc/power.rst`). The logic cell count is the project's own figure, without ABC's
buffers; the specification derives it under Sizes and margins.

## Metal-only ECO

The ECO `revision_metal1` ran on the layout of `signoff_1_1` (`runs/eco_revision_metal1.rst`). It took two spare
inverters of one cluster and the REVISION tie pair of bit 0, rerouted 5 nets (sign-off counted 12 changed,
neighbours included) and moved or resized no cell. Its sign-off ended SIGNOFF PASS with 31 checks. The frozen
check found no change in the base layers, placement, pins, outline and clock tree, and the gate-level bench
passed with REVISION reading 0x010101.

## RTL freeze

The RTL was frozen at commit `5517185`, and the outline was fixed from the area measured then
(`doc/floorplan.rst`). Two changes followed, each with its reason in its commit: the input queue and the
sequencer records load only when their next state differs (commit `26aa20d`, idle power), and the REVISION
register with its tie cells (commit `f40090d`, release 1.1: without spare cells and a revision register no
function could change after masks without new base layers). A later RTL change needs a reason from a report, a
review finding or a failing test, written in its commit.

## Status

Closed: everything the statement of work asks of the block, from the specification and model to the signed-off
layout, its hand-off views (`make views`) and the integration notes, and release 1.1 with its proof ECO.
Nothing is pending (`signoff/pending` is empty).

After release 1.1, and without changing its RTL, flow or figures:
- The testbench holds no figure of one revision or layout. REVISION's three fields come from plusargs that
  `design.json` gives every run, and a missing one fails the run at its first REVISION check, so `tb/` can be
  kept unchanged through new base layers. The bench, mutants, coverage, the gate-level runs on release 1.1's
  netlists and the own benches on its layout passed again with the same figures (run `bench_frozen`,
  `doc/verification.rst`).
- Release 1.1's cells and area are counted by unit, by function and on the layout, and the changes that could
  take cells back were each synthesized and run through the bench (runs `area_1_1` and `area_recovery_set`
  from commit `dcc8fa6`, `runs/area_1_1.rst`, trials in `runs/area_trials/`). The proposed set (one complex multiplier a lane, the butterfly's multiplier serving the
  canceller, the prefilter's one-hot pair select with 14-bit coefficients, and synthesis without ABC's buffers)
  gives 37,766 logic cells (-13.6%) and 37,875 synthesized cells in place of 89,766, keeps the latency at 23,829
  cycles, and takes the standard cells from 891,369 to 814,455 um2 through the committed flow, for an outline
  4.1% smaller at 52% in which both macro rows still fit. On that layout setup and hold still pass sign-off
  (+0.246 and +0.059 ns), the clock tree check passes and idle power at slow reads 11.87%, but one SRAM output
  is 1 fF over its capacitance limit. None of it is made yet: it is the start of an area
  recovery on new base layers.

Known weaknesses, none of them a sign-off failure:
- the channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6),
  so suppression depends on the host level and is capped by strong echoes;
- four surviving mutants, none visible at a port (`doc/verification.rst`);
- the cell count is 41% over the planned 31,000 (review finding R8), and 22% over with the proposed set;
- hold at fast keeps 0.019 ns in release 1.1, at a data input of ring memory 2, now that the SRAM pins are
  clocked at the registers' depth; the clock skew at slow keeps 0.05 ns of its limit, set by registers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hic.sv` is the top |
| `tb/` | the self-checking top-level testbench, and the benches of the scan, four-state and power checks; what follows the design comes from plusargs |
| `model/` | the bit-exact reference model, the case generator, the suppression run and model checks |
| `tests/cases/` | stimulus and expected bins written by `model/make_cases.py`, and the bad inputs of the own checks |
| `tests/unit/` | unit testbenches of the front, back, engine, prefilter and APB handshake |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and its Tcl hooks: synthesis, floorplan, pins, power grid, scan, spare cells and their plan, clock tree, routed repair, metal-only ECO |
| `scripts/` | own checks (floorplan, clock tree, utilization, TopMetal2, scan shift, four-state, idle power, views, spare cells), hand-off views, pictures, spare plan, outline, IR feed points, and cell and area counts by unit and function |
| `mk/` | make rules of the hand-off views, the spare cells, the metal-only ECOs, the layout pictures and the area trials |
| `eco/` | one folder for each metal-only ECO: its change file, its RTL and bench patch, and its sign-off configuration |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan with clocking and spare cells, RTL structure, verification, design review, integration notes, metal-only ECO, power, release |
| `runs/` | the table of runs, a record of each run that decided something, and the area trials' patches |

## Tools

The block needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy, GNU patch, ImageMagick for the pictures, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs on every landing, is

    signoff run signoff/hic.toml --only lock,design,bench,mutants,coverage --out build/signoff-test -j 8

CI (`.ci/run`) then runs the flow through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. `make flow` runs the flow to GDS (about 50 minutes at 8 threads, most of it in
the routed repair). `make signoff` rebuilds from a clean checkout, writes the IR feed points, runs the whole
sign-off with `--record` (about 40 minutes more), builds the hand-off views (`make views`, into `build/views/`)
and then runs `make own-checks` (about 25 minutes), which runs each own check and the bad input that it must
refuse. Last, it builds each metal-only ECO of `ECOS` on that layout and signs it off (about an hour). `make
images` redraws the pictures in `doc/images/` from the final layout.
