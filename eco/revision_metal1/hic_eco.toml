# Sign-off of the metal ECO revision_metal1 on the released layout
# The ECO is judged as the block itself, so its main figures are held to the block's run record. Its design
# json is the block's with the change patch applied (make eco-source).
include = ["signoff/hic.limits.toml", "signoff/hic_sources.toml", "signoff/hic_common.toml"]
name = "hic"
design = "$build/eco/revision_metal1/source/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/revision_metal1/synth/results/ihp-sg13g2/hic/base/1_2_yosys.v"
odb = "$build/eco/revision_metal1/results/ihp-sg13g2/hic/base/6_final.odb"
gds = "$build/eco/revision_metal1/results/ihp-sg13g2/hic/base/6_final.gds"

# Only wires and vias may change. The ECO rewires spare cells and REVISION ties that are already placed, so
# every cell keeps its master and place, fill included, and the ports, pin shapes, pin order, outline and clock
# tree stay as released.
[frozen]
start = "$build/flow/results/ihp-sg13g2/hic/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only change on the released base layers, which the masks of this release keep"

# The ECO's own targets: no cell moves or changes size, and only the changed nets and their neighbours are
# routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
