# ============================================================================
# checks.tcl    Flow checks on a placed database
# ============================================================================

set stage $::env(STAGE)
set mode  $::env(MODE)
source flow/$::env(LEVEL)/setup.tcl
read_db $build_dir/$stage/$level.odb

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the mode's SDC must match an object.
with_output_to_variable sdc_messages { read_sdc constraints/$level.$mode.sdc }
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*not found} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# No unconstrained endpoint, unclocked register, loop or clock fault. Each
# kind of fault opens with "Warning: There are N"; other lines are notes.
source $::env(PLATFORM_DIR)/setRC.tcl
with_output_to_variable setup_messages { check_setup -verbose }
set listing 0
foreach line [split [string trim $setup_messages] "\n"] {
    if {[regexp {^Warning: There (are|is) [0-9]+} $line]} {
        set listing 1
    } elseif {![string match " *" $line]} {
        set listing 0
        if {$line ne ""} { puts "note: check_setup ($mode): $line" }
        continue
    }
    if {$listing} { fail "check_setup ($mode): $line" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the core, on the grid, fixed, and apart
set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set grid       [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    # A mirrored partition follows the routing tracks instead of the sites,
    # which puts it 24 nm off the site grid.
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name at ([expr {double($x) / $units}], [expr {double($y) / $units}]) is off the manufacturing grid"
    }
    if {[$inst getOrient] eq "R0" && (($x - $row_x) % $site_width || ($y - $row_y) % $row_height)} {
        fail "macro $name at ([expr {double($x) / $units}], [expr {double($y) / $units}]) is off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $x0 $y0 $x1 $y1]
}
puts "checks: [llength $macros] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance on a net of its kind
set open 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open] <= 20} {
                fail "supply pin [$inst getName]/[$mterm getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 20} { fail "[expr {$open - 20}] more supply pins are open" }

# Cells before detailed placement stand off the rails, so the grid is then
# checked with its macros alone.
set grid_options [expr {$stage eq "gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "power grid of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "checks: $level $stage $mode: $failures failures"
    exit 1
}
puts "checks: $level $stage $mode: clean"
