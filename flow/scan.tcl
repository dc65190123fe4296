# Qeshm-UBD scan replacement
source [file dirname [info script]]/common.tcl

load_checkpoint 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin, keeping its name and connections
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by SDFH twins"
foreach name $kept {
    puts "scan: kept without scan: $name"
}

# Join the new cells to the supplies
connect_supplies

write_checkpoint 3_scan
