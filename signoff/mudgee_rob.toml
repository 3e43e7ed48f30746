include = ["signoff/mudgee_rob.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/mudgee_rob.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs with their run-time LEF copies
# The copies add ANTENNAGATEAREA to every input, which the kit's LEFs lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["banks/bank[*].macro/macro/addr0", "banks/bank[*].macro/macro/addr1", "banks/bank[*].macro/macro/wmask0",
        "descriptor/macro/macro/addr0", "descriptor/macro/macro/addr1", "descriptor/macro/macro/wmask0"]
reason = "The SRAM view limits these inputs to a 0.04 ns transition, which no cell of the kit meets. The SDC holds them to 0.5 ns, the view's limit for its other inputs."

# Scan chains stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after placement. The RTL leaves scan_in unread and ties scan_out low."
