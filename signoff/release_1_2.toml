# Release 1.2: STATUS bit 5 (BUSY_SEEN), a change in the metal and via layers alone on release 1.1's final database
# (make eco). The design description is the copy with the patches in eco/ (make eco-source), and the synthesized
# netlist is that of the patched RTL, so equivalence proves the patched layout against the new RTL.
design = "build/eco/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bluffton/rev12/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bluffton/rev12/6_final.odb"
gds = "build/gds/rev12/bluffton_chip.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/bluffton/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_33_395"]
reason = "The spare flop that holds BUSY_SEEN joins a leaf of the CSR registers' clock tree; it is the tree's one new sink."
