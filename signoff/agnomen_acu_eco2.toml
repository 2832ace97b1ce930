include = ["signoff/agnomen_acu.limits.toml", "signoff/agnomen_acu.common.toml"]
name = "agnomen_acu-eco2"
design = "designs/eco2.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/agnomen_acu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The doubly patched sources and the ECO's database (make eco2)
[files]
synth = "build/eco2/results/1_2_yosys.v"
odb = "build/eco2/results/6_final.odb"
gds = "build/eco2/results/6_final.gds"

# ECO 1's routed database is the start, and only Metal1 to Metal4 and their
# vias may change
[frozen]
start = "build/eco1/results/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "ECO 2 is built from spare cells in metal alone on ECO 1's routed database, and the upper masks hold the grid and the upper signal wiring"

# Targets from the gate list of flow/scripts/eco2.tcl: two spare a21oi cells
# and a spare buf_4, and no other cell. Nets: the interrupt term's new net,
# the inverted head_valid that loses the nor2b, overflow, core_up, the
# buffered core_up copy and head_valid, bit 4's term, the syndrome-address
# select, head[4] and the ID select, and one tie net for each spare (each
# a21oi's three inputs share a tielo): 13. The first gate list took core_up
# straight to the a21oi, 11 nets, and put nine inputs on core_up.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# The interrupt's new term, each broken once in the doubly patched copy; the
# bench must fail on each (irq)
[[fault]]
patch = "tests/eco2/faults/irq_without_overflow.patch"
fails = "bench"

[[fault]]
patch = "tests/eco2/faults/overflow_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/eco2/faults/overflow_unmasked.patch"
fails = "bench"

# A drop wins over SYND_POP[1] on the same hclk edge (irq_clear_meets_drop)
[[fault]]
patch = "tests/eco2/faults/clear_over_drop.patch"
fails = "bench"
