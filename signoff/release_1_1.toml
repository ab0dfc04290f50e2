# Release 1.1: the base layers, built from rtl/ as it stands
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bluffton/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bluffton/base/6_final.odb"
gds = "build/gds/bluffton_chip.gds"
