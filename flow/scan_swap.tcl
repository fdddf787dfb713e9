# ------------------------------------------------------------------
# scan_swap.tcl
# Swap every flip-flop for its scan twin
# ------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# DFFHQN and DFFLQN have scan twins of the same drive (SDFH, SDFL). The
# twin has two more pins, so the flop is rebuilt under its own name and
# keeps its nets, place and Vt. scan_stitch.tcl wires SI and SE.
set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        utl::error FLW 801 "No scan twin for [$inst getName] ($cell)."
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

# ------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------
# Any other storage cell would leave a hole in the chains
set others {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $cell]} {
        lappend others "[$inst getName] ($cell)"
    }
}
if {[llength $others]} {
    utl::error FLW 802 "Storage cells without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "Scan swap: $swapped flip-flops"
