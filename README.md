# Lanternfish-HIC: hybrid FM IBOC host interference canceller

This block removes the analog FM host of a hybrid FM IBOC signal from the primary digital sidebands ahead of
OFDM demodulation, in the baseband of an automotive HD Radio receiver. A host-band prefilter and a
constant-modulus equalizer learn the host as received through multipath, a CORDIC rebuilds a clean
constant-envelope host, a 2,048-point transform engine takes the received and rebuilt windows of each OFDM
symbol to the frequency domain, and the canceller subtracts the rebuilt host, passed through the inverted
equalizer response, from the 382 sideband bins. It is one flat block (`hic`) on IHP SG13G2 with seven kit
SRAMs, a 100 MHz core clock and a 50 MHz APB clock.

![Routed block: SRAM rows along the north and south edges, TopMetal1 straps, logic in the central band](doc/images/hic_routed.png)

The picture shows the routed design of release 2.1 (run `signoff_2_1`): ring buffers and the spectrum memory
along the north edge, ring 2 and the two working-set banks along the south edge, the snapshot memory in the west
interior.

## Releases

| Release | Commit | Layout run | Sign-off | Release bars | Logic cells | Standard cells (um2) | Die (um2) | Idle, slow (mW) | Sustained, slow (mW) |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `dbce5a9` | `signoff_final` (`runs/signoff_final.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_release` from `d89a310` | 43,633 | 873,269 | 4,762,713 | 1.733 | 14.726 |
| 1.1 | `a1cc191` | `signoff_1_1` (`runs/signoff_1_1.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_1_1_release` from `a63ff7b` | 43,707 | 891,369 | 4,762,713 | 1.714 | 14.641 |
| 1.1.2 | `ddf892a` | `eco_1_1_2` on the rebuild `rebuild_1_1` of 1.1 (`runs/release_1_1_2.rst`) | SIGNOFF PASS, frozen base layers of 1.1 | SIGNOFF PASS, run `eco_1_1_2_release` from `ddf892a` | 43,372 | 891,369 | 4,762,713 | 1.732 | 14.661 |
| 2.0 | `1f789c7` | `signoff_2_0` (`runs/signoff_2_0.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_2_0_release` from `3c561c8` | 37,370 | 782,204 | 4,569,715 | 1.752 | 14.210 |
| 2.1 | `587b6d3` | `signoff_2_1` (`runs/signoff_2_1.rst`) | SIGNOFF PASS | SIGNOFF PASS, run `signoff_2_1_release` from `e8ab594` | 37,446 | 785,267 | 4,569,715 | 0.490 | 14.325 |
| ECO `revision_metal1` on 1.1 | `a63ff7b` | `eco_revision_metal1` (`runs/eco_revision_metal1.rst`) | SIGNOFF PASS, frozen base layers | not a release | | | | | |
| ECO `revision_metal1` on 2.0 | `1f789c7` | `eco_2_0` (`runs/signoff_2_0.rst`) | SIGNOFF PASS, frozen base layers | not a release | | | | | |
| ECO `revision_metal1` on 2.1 | `b1d5c18` | `eco_2_1_rebuild` inside `rebuild_2_1` (`runs/eco_2_1.rst`) | SIGNOFF PASS, frozen base layers, 7 changed nets | not a release | | | | | |

Each release's layout run is one `make signoff` from a clean clone of its commit with an empty `build/`, in which
sign-off ended SIGNOFF PASS and every own check passed along with the bad input that it must refuse. Release
1.1.2 is one `make release-1-1-2` in the same way, on release 1.1's base layers. The ECOs ran on the layout of
their release. This README's figures come from those runs, and the document files from the
commit that lands them. Logic cells are sign-off's count without ABC's buffers and the tie cells of synthesis,
and the standard-cell area is that of the routed layout. Idle and sustained power are `make idle-power`'s
standard-cell figures at slow. For releases 1.0 and 1.1 they were measured on their layouts by a later commit's
script (`doc/power.rst`).

Release 2.0 takes back area on new base layers and keeps every bin and register bit-exact:
- one complex multiplier a lane for the filter pass and the update term, the canceller's products on the
  butterfly's twiddle multiplier, and the prefilter's one-hot pair select with 14-bit coefficients
  (`runs/area_1_1.rst`); synthesis maps ABC's buffers back to wires, so the size check reads 37,479 cells in
  place of 89,766;
- REVISION reads 2.0.0, and the metal-only ECO `revision_metal1` is made again against it;
- tie cells shared by up to eight loads within 30 um, 953 in place of 4,442 (`doc/floorplan.rst`);
- every SRAM capture flop placed at its data output, which takes the worst output load from 62.76 to 12.33 fF
  against 64 fF;
- an outline 4.1% smaller, derived at RTL freeze 2.0, with a new spare plan (69 clusters) and REVISION pairs;
- the input stage carries a strobe's drop with the dropped symbol's open: two strobes on consecutive samples
  locked the block up in 1.1, which the specification does not allow (review finding V1);
- the frozen testbench also runs at `LANES` 2 and 3 on the model's cases (`make bench-lanes`, part of
  `make signoff`), and the slot table and the snapshot margin at `LANES = 3` have unit tests (findings A3, A4).

Release 2.1 recovers idle power on new base layers and keeps every bin and register bit-exact, every target of
the specification and release 2.0's abstract:
- an idle gate at the top of the core clock, closed once the units have been quiet for 63 cycles, stops the
  root net tree and every gate below it; the register file, the input register with its handshake and the
  resets stay on a short always-on root net (`doc/floorplan.rst`, `runs/power_2_0.rst`);
- the ring, snapshot and spectrum memories are clocked only in cycles that access them;
- idle power at slow falls from 1.752 to 0.490 mW (0.492 mW after traffic), and sustained power rises from
  14.210 to 14.325 mW, inside the release's budgets of 1.30 and 14.49 mW;
- the outline, macro places, pin places and power grid are release 2.0's, and `make check-abstract` finds the
  abstract and the grid equal to 2.0's;
- the shared ties keep their 30 um reach on the final layout (`make check-ties`), and scan shift power and its
  static drop are measured (`make shift-power`, `make shift-ir`);
- REVISION reads 2.1.0, and the metal-only ECO `revision_metal1` is made again against it and signs off, now
  routed in a session that holds every other wire (below).

Release 1.1.2 is release 1.1 with the input stage fix for close strobes (review finding V1) made in metal, on the
spares and REVISION tie pairs that 1.1 placed: 24 gates, four flops stitched into the scan chains and one tie
swap, with no cell moved or resized. REVISION reads 1.1.2. The renewed strobes case of the frozen testbench hangs
release 1.1 and passes on the patched RTL and on both of the ECO's netlists (`doc/eco.rst`, findings E1 to E5).

Each release is rebuilt from a clean clone into an empty `build/`. `git checkout dbce5a9 && make signoff` gives
release 1.0 and `git checkout a1cc191 && make signoff` release 1.1 (`make signoff` builds 1.1's ECO on top of its
layout from commit `97c5233` on). `git checkout 1f789c7 && make signoff` gives release 2.0 and then its ECO on top
of it. Release 1.1.2 has no base layers of its own: `make release-1-1-2` from commit `ddf892a` archives commit
`a1cc191` into `build/release_1_1/source/`, builds release 1.1's layout there with that commit's own `make final`,
holds it to release 1.1's record, and then lays out the ECO `eco/release_1_1_2` on it, signs it off and runs the
own checks in `build/eco/release_1_1_2/`. `git checkout b1d5c18 && make signoff` gives release 2.1 and then its
signed-off ECO on top of it (run `rebuild_2_1`, the same databases as `signoff_2_1` from floorplan to the final
stage, with release bars SIGNOFF PASS from `a76ab03`, run `rebuild_2_1_release`). Release 2.1's first run, from `587b6d3`, built that layout too, and its ECO failed its own goal. The
commits after `587b6d3` change the ECO's route stage, the front unit test, documents, pictures, reports and the
record rows, and leave the RTL, the constraints and the layout flow as they are. Releases 2.0 and 1.1.2 are not
changed by release 2.1 and still rebuild from their own commits as above. `doc/release.rst` gives what each release holds and its known
weaknesses.

## Targets and results

| Target (the specification's) | Limit | 1.1.2 (`eco_1_1_2`) | 2.0 (`signoff_2_0`) | 2.1 (`signoff_2_1`) | Check |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at slow (1.08 V, 125 C, max RC, 5% OCV, 0.3 ns uncertainty) | 10 ns, slack >= 0 | +0.230 ns | +0.362 ns | +0.322 ns | sign-off |
| Setup at typical and fast, and in shift mode (40 ns) | slack >= 0 | +3.80, +4.45 ns; shift +4.54 ns | +3.87, +4.37 ns; shift +5.05 ns | +3.56, +4.40 ns; shift +5.24 ns | sign-off |
| Hold, slow / typical / fast, both modes | slack >= 0 | +0.213 / +0.094 / +0.019 ns | +0.152 / +0.079 / +0.038 ns | +0.294 / +0.139 / +0.040 ns | sign-off |
| Port budgets and port skew | met, 0.5 ns | met, 0.220 ns | met, 0.160 ns | met, 0.153 ns | sign-off `clocks` |
| Symbol throughput | 69,120 cycles | 69,120 cycles | 69,120 cycles | 69,120 cycles | bench `workload` |
| Latency, last sample to last bin | 30,000 cycles | 23,827 cycles | 23,829 cycles | 23,829 cycles | bench `workload` |
| Bit-exact against the model | every bin | every bin, METRIC and REVISION of 12 runs, RTL and both netlists, renewed strobes case included | same; and at `LANES` 2 and 3 on RTL | same; at `LANES` 2 and 3 on RTL; and through idle gate closures (`make bench-idle`) | sign-off `bench`, `gatesim`; `make bench-lanes` |
| RTL and synthesis against the final netlist | every register | every register, output, clock and macro input | same | every register, output, clock and macro input | sign-off `rtl`, `equiv` |
| Cells | synth_cells at most 1.5 x 62,000 | 89,097 (43,372 logic cells) | 37,479 (37,370 logic cells) | 37,555 (37,446 logic cells) | sign-off `size` |
| Outline and utilization | 4,762,713 um2 at most, 52% | 2,581.92 x 1,844.64 um, 51.5% | 2,529.12 x 1,806.84 um, 51.2% | 2,529.12 x 1,806.84 um, 51.3% | sign-off `goals`, `make check-utilization` |
| Clock insertion and skew, slow / typ / fast | 2.7 ns, 0.6 ns | 2.159 / 1.375 / 0.938 ns, 0.551 / 0.360 / 0.251 ns | 2.14 / 1.35 / 0.90 ns, 0.49 / 0.31 / 0.20 ns | 2.30 / 1.45 / 0.97 ns, 0.48 / 0.31 / 0.21 ns (tree stage 2.56 / 1.80 / 1.34 ns, 0.47 / 0.37 / 0.30 ns) | `make check-clock-tree` |
| Static IR drop, fed at the chip's TopMetal2 crossings (180 um) | 2.5% per rail | 0.032% (0.39 mV) | 0.032% (0.39 mV) | 0.037% (0.45 mV) | sign-off `ir` |
| DRC (kit deck, main and extra rules) and LVS | clean, no waiver | 0 markers, LVS passes | 0 markers, LVS passes | 0 markers, LVS passes | sign-off |
| Antennas, slew, capacitance, fanout | none | none over the limits | none over the limits; SRAM data outputs at most 12.33 fF of 64 | none over the limits | sign-off |
| Power on the sign-off workload (typical) | recorded | 17.53 mW (4.16 mW clock) | 17.06 mW (4.41 mW clock) | 17.13 mW (4.41 mW clock) | sign-off `power` |
| Idle standard-cell power, at slow (typical) | 15% of full load | 11.82% (11.83%) | 12.33% (12.35%) | 3.42% (3.22%) | `make idle-power` |
| Idle after traffic stops, at slow (typical) | 15% of full load | 11.83% (11.83%) | 12.35% (12.35%) | 3.43% (3.22%) | `make idle-power` |
| TopMetal2 shapes, TM2.bR | none | 0 shapes | 0 shapes | 0 shapes | `make check-topmetal2` |
| Scan shift through all eight chains | every chain | passes (73, 843, 845, 844, 844, 843, 843 and 839 flops) | passes (73, 6 x 833 and 828 flops) | passes (73, 6 x 833 and 832 flops) | `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | none unknown | none unknown | `make four-state` |
| Hand-off views against the layout | within 5 ps | largest difference 2.19 ps, LEF pins equal | largest difference 1.78 ps, LEF pins equal | largest difference 2.30 ps, LEF pins equal | `make check-views` |
| Spare cells at their planned places, inputs tied | every cell | 74 clusters and 24 REVISION pairs as planned, 28 spares and REVISION bit 1 in use | 69 clusters and 24 REVISION pairs as planned | 69 clusters and 24 REVISION pairs as planned | `make check-spares` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | 90%, 85% | 87%, 90% | sign-off `mutants` |
| Coverage | 90% lines and branches | 97.2%, 95.6% | 97.1%, 95.5% | 97.2%, 95.7% | sign-off `coverage` |
| Host suppression over the sideband bins (model) | none set | same function | same function | same function | `model/suppression.py` |
| Idle and after traffic, standard cells at slow (release 2.1's budget) | 1.30 mW each | 1.732, 1.735 mW | 1.752, 1.754 mW | 0.490, 0.492 mW | `make idle-power` |
| Sustained, standard cells at slow (release 2.1's budget) | 14.49 mW | 14.661 mW | 14.210 mW | 14.325 mW | `make idle-power` |
| Static IR drop in scan shift, at the shift window's power | 2.5% per rail | not measured | 0.069% VDD, 0.057% VSS (measured later) | 0.079% VDD, 0.064% VSS at 16.09 mW | `make shift-ir` |
| Abstract, macro places, pins and grid | equal to 2.0's | | | equal: 173 pins, 371 pin shapes, 6 obstructions, 7 macros, 1,084 grid wires | `make check-abstract` |
| Shared ties on the final layout | 8 loads within 30 um, 300 fF | | 69 ties beyond 30 um, farthest 42.7 um | 0 beyond 30 um, farthest 29.98 um, at most 84.7 fF | `make check-ties` |

Release 1.0's figures are in `runs/signoff_final.rst` and release 1.1's in `runs/signoff_1_1.rst`. The logic cell count is sign-off's, without ABC's buffers;
the specification derives the planned size under Sizes and margins.

## Metal-only ECO

The ECO `revision_metal1` was made again for release 2.0 (review finding A1): its patch sets METAL from 0 to 1
under MAJOR 2 and MINOR 0, and its change file puts the inverter pair between two registers whose names do not
follow the synthesized numbering. On the layout of `signoff_2_0` it swapped the REVISION tie of bit 0 to its
twin 1.92 um away, took two spare inverters of one cluster, rerouted 5 nets (sign-off counted 12, neighbours
included) and moved or resized no cell (run `eco_2_0`, inside `make signoff`, `runs/signoff_2_0.rst`). Its sign-off ended SIGNOFF PASS with 31
checks, setup +0.362 ns and hold +0.038 ns. The frozen check
found no change in the base layers, placement, pins, outline and clock tree, and the gate-level bench passed with
REVISION reading 0x020001. The tie swap of commit `a1904ee` took the last candidate tie in place of the nearest,
which on this layout lay 51.66 um away, and the swap was refused; commit `1f789c7` mended it.

On release 2.1's layout the same change swaps the REVISION tie of bit 0 to its twin 1.92 um away, takes two
spare inverters of cluster 42 and reroutes 5 nets, with no cell moved or resized. In release 2.1's first run
(`eco_2_1`, inside `make signoff` of `587b6d3`) the detailed router ran on the whole database and redrew the
wires of neighbouring nets, twelve of them clock nets of the root, so sign-off counted 22 changed nets against
the ECO's own goal of 20 and ended SIGNOFF FAIL. The stage now routes the changed nets in an OpenROAD session of its own
that holds every other wire as fixed, and leaves free only the nets whose wires cross a newly connected pin
(`doc/eco.rst`). In `make signoff` of `b1d5c18` (run `eco_2_1_rebuild`) sign-off counted 7 changed nets, the 5
rerouted and 2 neighbours moved off the spare pair's pins, and ended SIGNOFF PASS with 31 checks, setup
+0.322 ns, hold +0.040 ns, the frozen base layers and REVISION at 0x020101 in every gate-level run
(`runs/eco_2_1.rst`).

Release 1.1's ECO ran on the layout of `signoff_1_1` (`runs/eco_revision_metal1.rst`) and signed off with 31
checks, REVISION reading 0x010101.

Release 1.1.2 is a functional ECO, `eco/release_1_1_2`, on release 1.1's layout as make rebuilds it from
`a1cc191`. Its gate list was synthesized from the new logic onto the spare masters (`make eco-cone-1-1-2`, 23
gates) and rewritten by hand to fit what each cluster holds. Its four flops hang on clock leaves whose gates are
on whenever the RTL registers may load (finding E1) and are stitched into scan chains 2, 3 and 4 (E4). One flop a
cluster puts the far flops about 250 to 320 um from the input stage, so the stage's reach is 450 um for this ECO
(E2). It signs off with a configuration of its own that holds it to release 1.1's record (E3). On the rebuild the
stage rerouted 72 nets, sign-off counted 86 changed nets and ended SIGNOFF PASS with 31 checks, setup +0.230 ns
and hold +0.019 ns (`runs/release_1_1_2.rst`).

## RTL freeze

Release 2.1's RTL was frozen at commit `587b6d3`, after the changes that the power account of release 2.0 (run
`power_2_0`, `runs/power_2_0.rst`) called for: the idle gate with its enable register (commit `0099fb0`) and the
SRAM clock gates of the ring, snapshot and spectrum memories (commit `587b6d3`), which the first 2.1 layout (run
`trial_2_1`) needed for its equivalence proof and for 0.046 mW of sustained power. That layout, in release 2.0's
outline, reached 784,251 um2 of standard cells, 0.26% above 2.0's 782,204 um2 and inside the plan's 2%, so the
outline, macro places, pins and power grid of release 2.0 were kept (`runs/signoff_2_1.rst`).

Release 2.0's RTL was frozen at commit `324f4ac`, the input stage fix, after the 2.0 set had been placed in
release 1.1's outline and its worst paths read at slow (run `place_2_0_1_1`: the butterfly's bank 1 results at
+0.36 ns, nothing that asked for an RTL change). The outline was derived from the standard-cell area that the
same set reached at the end of the flow in run `area_recovery_set`, 814,455 um2, at 52% and 1.4:1
(`doc/floorplan.rst`, `runs/signoff_2_0.rst`). Shared ties then brought the layout to 782,204 um2 and 51.2%. A
later RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

Release 1.0's RTL was frozen at commit `5517185`, and two changes followed for release 1.1: the input queue and
the sequencer records load only when their next state differs (commit `26aa20d`, idle power), and the REVISION
register with its tie cells (commit `f40090d`).

## Status

Closed: everything the statement of work asks of the block, from the specification and model to the signed-off
layout, its hand-off views (`make views`) and the integration notes, in releases 1.0, 1.1, 2.0 and 2.1, each with
its figures above. Release 1.1.2 makes the close-strobes fix in metal on release 1.1's base layers and signs off,
with every own check passing along with its bad input. Release 2.1 meets every target at slow and fast in both
modes, its idle power of 0.490 mW and sustained power of 14.325 mW at slow are inside the release's budgets of
1.30 and 14.49 mW, and its abstract equals release 2.0's. Its proof ECO, made again against 2.1, signs off with
the base layers frozen and 7 changed nets, and `make signoff` of `b1d5c18` ends with exit status 0 (run
`rebuild_2_1`). Nothing is pending (`signoff/pending` is empty).

The figures of release 2.1 come from the runs named above, on commit `587b6d3` (release bars from `e8ab594`),
and those of its ECO from run `rebuild_2_1` on commit `b1d5c18`. Those of release 2.0 come from commit
`1f789c7` (release bars from `3c561c8`). The documents are those of the commit that lands this README. Releases 1.0, 1.1 and 2.0 are not changed and still rebuild from their commits, and
release 1.1.2 rebuilds with `make release-1-1-2`.

Open, none of them a sign-off failure:
- the channel estimate over the sideband bins follows SPIKE_VALUE rather than the channel (review finding C6),
  so suppression depends on the host level and is capped by strong echoes;
- the block has 37,446 logic cells, 21% over the planned 31,000 (review finding R8); what is left is mostly
  storage that the function needs, the butterfly's multiplier and the inversion (`runs/area_1_1.rst`);
- six mutants survive sign-off, none of which shows at a port; one of them, the idle count that never falls,
  is caught by `make bench-idle` (`doc/verification.rst`, run `signoff_2_1`);
- the assertion that no unit gate is enabled below a closed idle gate runs on RTL only: netlists carry no
  assertion, and sign-off refuses the idle test's bound checker in the frozen testbench;
- a late idle enable cannot fail the idle test, since the units load their gate enables on `core_clk`; the
  test's bad input closes the idle gate under an enabled gate instead;
- at `LANES = 3` the front unit test does not compare word 23 of a symbol that a strobe on the next sample
  drops, since the design may leave that word unwritten and nothing reads it; the test's two failing strobes
  runs were traced to this and to its half check (`doc/verification.rst`);
- `drop_in_queue1` in `rtl/hic_input.sv` stays as a guard; its unreachability was proved on release 2.0's RTL,
  and no proof has been run on release 2.1's;
- hold at fast keeps 0.040 ns, at a write data input of ring memory 2 against that SRAM's 0.381 ns hold time;
  the routed repair's full reroute takes back what its 0.12 ns margin gave (`runs/signoff_2_1.rst`);
- the ECO's route session keeps every other wire, so a change whose new pins lie under other wires depends on
  the nets that it frees there, and the stage stops rather than copy a moved net that carries a non-default
  rule;
- no ECO has taken a spare flop on releases 2.0 or 2.1 yet (release 1.1.2 took four on release 1.1's);
- in release 1.1.2, `drop_in_queue1` stays as a guard whose unreachability was proved on 2.0's RTL only, and the
  renewed strobes case is the only block-level test of the fix on the ECO's netlist besides sign-off's
  equivalence check;
- release 1.1's rebuilds repeat every stage database, the GDS and the netlist except the global-route database
  `5_1_grt.odb`, which differed in 507 bytes in one of three builds while its route guide and every later stage
  stayed equal (`runs/release_1_1_2.rst`);
- scan shift power is measured with one fill of each chain, which toggles the data part less than random
  patterns would;
- not checked: capture-mode timing and test patterns, dynamic IR drop, and the block in a chip.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hic.sv` is the top |
| `tb/` | the self-checking top-level testbench, and the benches of the scan, four-state and power checks; what follows the design comes from plusargs |
| `model/` | the bit-exact reference model, the case generator, the suppression run and model checks |
| `tests/cases/` | stimulus and expected bins written by `model/make_cases.py`, and the bad inputs of the own checks |
| `tests/fixtures/` | release 2.0's abstract and its macro places and grid, listed from that layout for `make check-abstract` |
| `tests/idle/` | the idle gate's block-level test and its checker (`make bench-idle`) |
| `tests/unit/` | unit testbenches of the front, back, engine, prefilter, APB handshake, the snapshot margin at `LANES = 3` and close strobes |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and its Tcl hooks: synthesis, floorplan, pins, power grid, scan, spare cells and their plan, clock tree, routed repair, metal-only ECO |
| `scripts/` | own checks (floorplan, clock tree, utilization, TopMetal2, scan shift, four-state, idle power, views, spare cells, abstract, ties, shift power and drop), the power account, hand-off views, pictures, spare plan, outline, IR feed points, and cell and area counts by unit and function |
| `mk/` | make rules of the hand-off views, the spare cells, the metal-only ECOs, release 1.1's rebuild and release 1.1.2, the layout pictures, the power account and the area trials |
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

CI (`.ci/run`) then runs the flow through placement, `signoff run --early` on the placed database and the
floorplan and scan check. `make flow` runs the flow to GDS (about 50 minutes at 8 threads, half of it in the
routed repair). `make signoff` rebuilds from a clean checkout, writes the IR feed points, runs the whole sign-off
with `--record` (about 36 minutes more), runs the frozen testbench at `LANES` 2 and 3 (`make bench-lanes`) and
on the close-strobes case (`make bench-close-strobes`, about a minute each), runs the idle gate's test (`make
bench-idle`), builds the hand-off views (`make views`, into `build/views/`) and then runs `make own-checks`
(about 40 minutes), which runs each own check and the bad input that it must refuse. Last, it builds each metal-only ECO of `ECOS` on that layout and signs it off
(about 50 minutes). `make images` redraws the pictures in `doc/images/` from the final layout, `make power-account` splits the power
of `make idle-power`'s windows by clock level, unit and gate, and `make idle-gate-paths` reports the idle gate's
clock gating check and the hold at ring memory 2. The unit
testbenches run from `tests/unit/run_*.sh`, each in a minute or two.
