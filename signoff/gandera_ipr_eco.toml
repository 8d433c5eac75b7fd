include = "signoff/gandera_ipr.limits.toml"
design = "design.json"

# The functional ECO (make eco-func): the head's RTL patched into the routed
# database of an earlier build. Its netlist is the head's synthesis, and the
# start for [frozen] is that build's final database.

# A flat block of 140,000 cells: every tool gets four times its time-out
patience = 4

[files]
synth = "build/eco_func/results/asap7/gandera_ipr/base/1_2_yosys.v"
odb = "build/eco_func/results/asap7/gandera_ipr/base/6_final.odb"
gds = "build/eco_func/results/asap7/gandera_ipr/base/6_final.gds"

[frozen]
start = "build/flow/results/asap7/gandera_ipr/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/gandera_ipr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gandera_ipr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[0]"]
reason = "bit 0 of both command packets is reserved, so its port register has no reader and synthesis removes it"
