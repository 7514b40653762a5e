# Scan shift simulation

set level $::env(SCAN_LEVEL)
set netlists $::env(SCAN_NETLISTS)
set work [file normalize $::env(SCAN_WORK)]
set simulate $::env(SCAN_SIMULATE)
set figures [expr {[info exists ::env(SCAN_FIGURES)] ? $::env(SCAN_FIGURES) : ""}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set faults 0
file mkdir $work

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc finish {} {
    if {$::faults} {
        puts "scan_shift $::level: FAIL ($::faults faults)"
        exit 1
    }
    puts "scan_shift $::level: PASS"
    exit 0
}

# Read the views and the netlists
# The top's netlist holds the partition as a black box, so the partition's netlist is read beside it and linked flat.
puts "scan_shift $level: reading [join $netlists {, }]"
source $flow_dir/views.tcl
set all_macros {}
foreach each {hduc_antenna hduc_top} {
    source $flow_dir/$each.tcl
    lappend all_macros {*}$macros
}
read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
foreach macro [lsort -unique $all_macros] {
    read_lef [macro_file lef $macro.lef]
}
foreach netlist $netlists {
    if {![file exists $netlist]} {
        fault "$netlist is missing"
        finish
    }
    read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]
puts "scan_shift $level: [llength [$block getInsts]] instances"

# Follow a net through buffers and inverter pairs
proc reach_nets {net} {
    set nets [list $net 0]
    set seen [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index 2} {
        set parity [lindex $nets [expr {$index + 1}]]
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                set out [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $cell]} {
                set out [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$out ne "NULL" && $out ni $seen} {
                lappend seen $out
                lappend nets $out [expr {$parity ^ $flip}]
            }
        }
    }
    return [dict keys [dict filter $nets value 0]]
}

proc scan_loads {net} {
    set loads {}
    foreach each [reach_nets $net] {
        foreach iterm [$each getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

# Trace each chain from its scan input to its scan output
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {!$chains} {
    fault "$level has no scan_in port"
    finish
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        fault "chain $chain has an unconnected scan port"
        lappend lengths 0
        continue
    }
    set net [$start getNet]
    set length 0
    set last "its scan input"
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} break
        set last [[lindex $next 0] getName]
        set net [[lindex $next 0] findITerm Q]
        set net [$net getNet]
        incr length
        if {$net eq "NULL" || $length > 100000} break
    }
    if {[llength $next] > 1} {
        fault "chain $chain forks after $length flops, at $last"
    } elseif {$net eq "NULL" || [lsearch -exact [reach_nets $net] [$end getNet]] < 0} {
        fault "chain $chain breaks after $length flops, at $last"
    }
    lappend lengths $length
    puts "scan_shift $level: chain $chain traced, $length flops"
}

# Compare with the lengths that the flow recorded
# Top bits 4a to 4a+3 run through partition a, so they take the partition's chain figures.
if {$figures ne ""} {
    set recorded {}
    foreach path $figures {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^scan_stitch chain_(\d+)_flops (\d+)} $line -> chain flops]} {
                dict set recorded [file tail [file dirname $path]] $chain $flops
            }
        }
        close $file
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set owner $level
        set index $chain
        if {$level eq "hduc_top" && $chain < 16} {
            set owner hduc_antenna
            set index [expr {$chain % 4}]
        }
        if {![dict exists $recorded $owner $index]} {
            fault "no recorded length for chain $chain ($owner chain $index)"
        } elseif {[dict get $recorded $owner $index] != [lindex $lengths $chain]} {
            fault "chain $chain traces to [lindex $lengths $chain] flops, the flow recorded [dict get $recorded $owner $index]"
        }
    }
}
if {$faults} {
    finish
}

# Write the testbench
# Every input other than the clocks, resets and test controls is held at 0, and both clocks run at the shift period.
set checked 200
set cycles [expr {[tcl::mathfunc::max {*}$lengths] + $checked}]
set connections {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {[dict exists $connections $port]} continue
    switch -- $port {
        core_clk - ring_clk { set value clock }
        core_rst_n - ring_rst_n - test_mode - scan_en { set value "1'b1" }
        scan_in { set value scan_in }
        default { set value 0 }
    }
    dict set connections $port $value
}
dict set connections scan_out scan_out
set ports [join [lmap port [lsort [dict keys $connections]] { format "        .%s(%s)" $port [dict get $connections $port] }] ",\n"]
set length_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend length_lines [format "        length\[%d\] = %d;" $chain [lindex $lengths $chain]]
}
set file [open $work/scan_shift_tb.v w]
puts $file [string map [list @LEVEL@ $level @CHAINS@ $chains @CYCLES@ $cycles @CHECKED@ $checked \
    @PORTS@ $ports @LENGTHS@ [join $length_lines \n]] {`timescale 1ns/1ps
module scan_shift_tb;
    localparam integer CHAINS = @CHAINS@;
    localparam integer CYCLES = @CYCLES@;
    localparam integer CHECKED = @CHECKED@;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] sent [0:CYCLES-1];
    integer length [0:CHAINS-1];
    integer early [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer seed = 1;
    integer cycle;
    integer chain;
    integer failed = 0;

    @LEVEL@ u_dut (
@PORTS@
    );

    initial begin
@LENGTHS@
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            early[chain] = 0;
            wrong[chain] = 0;
        end

        // Shift a random pattern at 20 MHz and compare each output with the input of exactly one chain length before
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = $random(seed);
            sent[cycle] = scan_in;
            #25;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < length[chain]) begin
                    if (scan_out[chain] !== 1'bx)
                        early[chain] = early[chain] + 1;
                end else if (cycle < length[chain] + CHECKED) begin
                    if (scan_out[chain] !== sent[cycle - length[chain]][chain])
                        wrong[chain] = wrong[chain] + 1;
                end
            end
            clock = 1'b1;
            #25;
            clock = 1'b0;
            if (cycle % 500 == 0)
                $display("shift cycle %0d of %0d", cycle, CYCLES);
        end

        // Report each chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d outputs known before the length, %0d wrong",
                chain, length[chain], CHECKED, early[chain], wrong[chain]);
            if (early[chain] != 0 || wrong[chain] != 0)
                failed = failed + 1;
        end
        $display("SHIFT RESULT %0d of %0d chains failed", failed, CHAINS);
        $finish;
    end
endmodule}]
close $file

# Simulate with the kit's cell and SRAM models
set models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files [list $work/scan_shift_tb.v {*}[lmap netlist $netlists { file normalize $netlist }] \
    $models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro [lsort -unique $all_macros] {
    lappend files $models/sg13g2_sram/verilog/$macro.v
}
set file [open $work/files.f w]
puts $file [join $files \n]
close $file
set command [string map [list @TOP@ scan_shift_tb @FILES@ $work/files.f] $simulate]
puts "scan_shift $level: simulating $cycles shift cycles, log in $work/simulation.log"
set status [catch {exec sh -c "$command > $work/simulation.log 2>&1"} message]
set file [open $work/simulation.log]
set log [read $file]
close $file
foreach line [split $log \n] {
    if {[regexp {^(chain \d+:|shift cycle)} $line]} {
        puts "    $line"
    }
}
if {![regexp {SHIFT RESULT (\d+) of (\d+) chains failed} $log -> failed total]} {
    fault "the simulation ended without a result (status $status), see $work/simulation.log"
} elseif {$failed} {
    fault "$failed of $total chains did not shift their pattern in exactly their length"
} elseif {$status} {
    fault "the simulator exited with an error, see $work/simulation.log"
}
finish
