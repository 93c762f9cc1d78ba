set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid, and of a routed layout without its wires
set options {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}}
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  lappend options {Nets/Signal false} {Nets/Clock false} {{Instances/Physical/Fill cell} false}
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width {*}[concat {*}[lmap option $options { list -display_option $option }]] $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
exit
