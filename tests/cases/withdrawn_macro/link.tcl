# Withdrawn SRAM in layout

# Read every LEF view of the platform
set platform $::env(TEST_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/fakeram*.lef] {
    read_lef $lef
}

# Link the netlist that names the withdrawn macro
read_verilog [file dirname [info script]]/withdrawn_netlist.v
link_design withdrawn_top
puts "link: withdrawn_top linked"
