# Synthesis of the top level

yosys -import

set build     $::env(BUILD)/synth
set top       $::env(TOP)
set rtl_files $::env(RTL_FILES)
set options   $::env(SYNTH_OPTIONS)
file mkdir $build

# stamp the image with the commit it is built from
set identity {}
if {[info exists ::env(BUILD_COMMIT)]} {
    lappend identity -G BUILD_COMMIT=32'h$::env(BUILD_COMMIT) -G BUILD_DIRTY=1'b$::env(BUILD_DIRTY)
}

# read the design against the primitive black boxes
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
# LUT4, BB and OFS1P3JX are not among the Yosys black boxes; the project's models give their
# ports, and the front end keeps them black boxes, which synth_ecp5 then maps to its own cells
set primitives {-v sim/ecp5/LUT4.v --blackboxed-module LUT4 -v sim/ecp5/BB.v --blackboxed-module BB
                -v sim/ecp5/OFS1P3JX.v --blackboxed-module OFS1P3JX}
read_slang --best-effort-hierarchy -v $cells {*}$primitives -f $rtl_files --top $top {*}$identity
hierarchy -check -top $top

# keep the top-level instances and the units of the estimate table apart
set units [exec python3 flow/utilization.py --patterns --units flow/units.csv]
setattr -mod -set keep_hierarchy 1 *\$$top.* *\$$top.*.* %d
setattr -mod -set keep_hierarchy 1 {*}$units

# Map a sync reset that fewer than eight registers share into logic. Every register of a
# logic tile shares one clock and one LSR, so a reset of a few registers takes a tile of its
# own, and near full the static placer's legaliser found no such tile and stalled.
synth_ecp5 {*}$options -top $top -run :map_ffs
dfflegalize -minsrst 8 -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
    -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r -cell {$_DLATCH_?_} x
synth_ecp5 {*}$options -top $top -run map_ffs:
tee -q -o $build/hierarchy_stat.json stat -json

# flatten for place and route
setattr -mod -unset keep_hierarchy
flatten
opt_clean
tee -q -o $build/stat.json stat -json
tee -o $build/stat.txt stat
write_json $build/$top.json
