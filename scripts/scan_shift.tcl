# Scan shift and capture simulation

set level $::env(SCAN_LEVEL)
set check [expr {[info exists ::env(SCAN_CHECK)] ? $::env(SCAN_CHECK) : "shift"}]
set name scan_$check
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
        puts "$::name $::level: FAIL ($::faults faults)"
        exit 1
    }
    puts "$::name $::level: PASS"
    exit 0
}

# Read the views and the netlists
# The top's netlist holds the partition as a black box, so the partition's netlist is read beside it and linked flat.
puts "$name $level: reading [join $netlists {, }]"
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
puts "$name $level: [llength [$block getInsts]] instances"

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
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        fault "chain $chain has an unconnected scan port"
        lappend lengths 0
        lappend members {}
        continue
    }
    set net [$start getNet]
    set length 0
    set flops {}
    set last "its scan input"
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} break
        set last [[lindex $next 0] getName]
        lappend flops [lindex $next 0]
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
    lappend members $flops
    puts "$name $level: chain $chain traced, $length flops"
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

# Connect the ports
# Clocks, resets and test controls are set as in shift mode, and both clocks run at the shift period. The shift
# bench holds every other input at 0, and the capture bench holds them at values that it chooses for each pattern.
set widths {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    if {![regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> port index]} {
        set port [$bterm getName]
        set index 0
    }
    if {![dict exists $widths $port] || [dict get $widths $port] <= $index} {
        dict set widths $port [expr {$index + 1}]
    }
}
set connections {}
set held 0
dict for {port width} $widths {
    switch -- $port {
        core_clk - ring_clk { set value clock }
        core_rst_n - ring_rst_n - test_mode { set value "1'b1" }
        scan_en { set value [expr {$check eq "shift" ? "1'b1" : "scan_en"}] }
        scan_in { set value scan_in }
        default {
            set value [expr {$check eq "shift" ? 0 : "held\[[expr {$held + $width - 1}]:$held\]"}]
            incr held $width
        }
    }
    dict set connections $port $value
}
dict set connections scan_out scan_out
set ports [join [lmap port [lsort [dict keys $connections]] { format "        .%s(%s)" $port [dict get $connections $port] }] ",\n"]
set length_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend length_lines [format "        length\[%d\] = %d;" $chain [lindex $lengths $chain]]
}

# Shift a random pattern at 20 MHz and compare each output with the input of exactly one chain length before
set shift_bench {`timescale 1ns/1ps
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
endmodule}

# Load two patterns, capture each in one cycle with scan_en low, and unload the captured values
# A flop's expected value is its D pin just before the capture edge. Where its clock pin stays low through that
# edge, because the functional enable of its clock gate is low, it must keep its loaded value instead.
set capture_bench {`timescale 1ns/1ps
module scan_capture_tb;
    localparam integer CHAINS = @CHAINS@;
    localparam integer FLOPS = @FLOPS@;
    localparam integer LONGEST = @LONGEST@;
    localparam integer HELD = @HELD@;
    localparam integer PATTERNS = 2;

    reg clock = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg [HELD-1:0] held = {HELD{1'b0}};
    wire [FLOPS-1:0] flop_d;
    wire [FLOPS-1:0] flop_q;
    wire [FLOPS-1:0] flop_clock;
    reg [FLOPS-1:0] loaded;
    reg [FLOPS-1:0] d_before;
    reg [FLOPS-1:0] q_before;
    reg [FLOPS-1:0] clock_before;
    reg [FLOPS-1:0] q_after;
    reg [FLOPS-1:0] clock_after;
    reg [FLOPS-1:0] expected;
    reg [FLOPS-1:0] wrong;
    reg [FLOPS-1:0] clocked;
    reg [CHAINS-1:0] failed;
    reg [31:0] random;
    integer length [0:CHAINS-1];
    integer first [0:CHAINS-1];
    integer loaded_wrong [0:CHAINS-1];
    integer captured_wrong [0:CHAINS-1];
    integer unloaded_wrong [0:CHAINS-1];
    integer held_flops [0:CHAINS-1];
    integer unknown_flops [0:CHAINS-1];
    integer seed = 1;
    integer pattern;
    integer cycle;
    integer chain;
    integer position;
    integer flop;
    integer index;
    integer count;
    integer first_wrong;

    @LEVEL@ u_dut (
@PORTS@
    );

@PROBES@

    initial begin
@LENGTHS@
        failed = {CHAINS{1'b0}};
        expected = {FLOPS{1'bx}};
        wrong = {FLOPS{1'b0}};
        clocked = {FLOPS{1'b0}};
        for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin
            // Choose alternating bits with the inputs at 0, then random bits and inputs
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                for (position = 0; position < length[chain]; position = position + 1) begin
                    random = $random(seed);
                    loaded[first[chain] + position] = pattern == 0 ? position % 2 : random[16];
                end
            end
            for (index = 0; index < HELD; index = index + 1) begin
                random = $random(seed);
                held[index] = pattern == 0 ? 1'b0 : random[16];
            end
            if (pattern < PATTERNS)
                $display("pattern %0d: loading", pattern);

            // Shift the load in and the previous capture out, last flop first
            for (cycle = 0; cycle < LONGEST; cycle = cycle + 1) begin
                position = LONGEST - 1 - cycle;
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    scan_in[chain] = pattern < PATTERNS && position < length[chain] ? loaded[first[chain] + position] : 1'b0;
                #25;
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (pattern > 0 && cycle < length[chain]) begin
                        flop = first[chain] + length[chain] - 1 - cycle;
                        if (expected[flop] !== 1'bx && scan_out[chain] !== expected[flop]) begin
                            unloaded_wrong[chain] = unloaded_wrong[chain] + 1;
                            wrong[flop] = 1'b1;
                        end
                    end
                end
                clock = 1'b1;
                #25;
                clock = 1'b0;
                if (cycle % 500 == 0)
                    $display("shift cycle %0d of %0d", cycle, LONGEST);
            end

            // Report the previous pattern
            if (pattern > 0) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    count = 0;
                    first_wrong = -1;
                    for (position = length[chain] - 1; position >= 0; position = position - 1) begin
                        if (wrong[first[chain] + position]) begin
                            count = count + 1;
                            first_wrong = position;
                        end
                    end
                    if (count != 0)
                        failed[chain] = 1'b1;
                    $display("pattern %0d chain %0d: %0d flops, %0d wrong, first wrong %0d, %0d loaded wrong, %0d captured wrong, %0d unloaded wrong, %0d held, %0d unknown",
                        pattern - 1, chain, length[chain], count, first_wrong, loaded_wrong[chain], captured_wrong[chain],
                        unloaded_wrong[chain], held_flops[chain], unknown_flops[chain]);
                end
            end

            if (pattern < PATTERNS) begin
                // Check the load
                wrong = {FLOPS{1'b0}};
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    loaded_wrong[chain] = 0;
                    captured_wrong[chain] = 0;
                    unloaded_wrong[chain] = 0;
                    held_flops[chain] = 0;
                    unknown_flops[chain] = 0;
                    for (flop = first[chain]; flop < first[chain] + length[chain]; flop = flop + 1) begin
                        if (flop_q[flop] !== loaded[flop]) begin
                            loaded_wrong[chain] = loaded_wrong[chain] + 1;
                            wrong[flop] = 1'b1;
                        end
                    end
                end

                // Capture in one clock cycle with scan_en low
                scan_en = 1'b0;
                #24;
                d_before = flop_d;
                q_before = flop_q;
                clock_before = flop_clock;
                #1;
                clock = 1'b1;
                #5;
                q_after = flop_q;
                clock_after = flop_clock;
                #20;
                clock = 1'b0;
                scan_en = 1'b1;
                $display("pattern %0d: captured", pattern);

                // Compare each flop with its expected value
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    for (flop = first[chain]; flop < first[chain] + length[chain]; flop = flop + 1) begin
                        if (clock_before[flop] === 1'b0 && clock_after[flop] === 1'b1) begin
                            expected[flop] = d_before[flop];
                            clocked[flop] = 1'b1;
                        end else if (clock_before[flop] === 1'b0 && clock_after[flop] === 1'b0) begin
                            expected[flop] = q_before[flop];
                            held_flops[chain] = held_flops[chain] + 1;
                        end else begin
                            expected[flop] = 1'bx;
                        end
                        if (expected[flop] === 1'bx) begin
                            unknown_flops[chain] = unknown_flops[chain] + 1;
                        end else if (q_after[flop] !== expected[flop]) begin
                            captured_wrong[chain] = captured_wrong[chain] + 1;
                            wrong[flop] = 1'b1;
                        end
                    end
                end
            end
        end

        // Count the flops that no capture clocked
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            count = 0;
            for (flop = first[chain]; flop < first[chain] + length[chain]; flop = flop + 1)
                count = count + !clocked[flop];
            $display("chain %0d: %0d flops clocked in no capture", chain, count);
        end

        count = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            count = count + failed[chain];
        $display("CAPTURE RESULT %0d of %0d chains failed", count, CHAINS);
        $finish;
    end
endmodule}

# Write the testbench
# Each flop's pins are probed by its hierarchical name, with every part of the name that is not a plain identifier
# escaped.
if {$check eq "shift"} {
    set checked 200
    set cycles [expr {[tcl::mathfunc::max {*}$lengths] + $checked}]
    set summary "$cycles shift cycles"
    set bench [string map [list @LEVEL@ $level @CHAINS@ $chains @CYCLES@ $cycles @CHECKED@ $checked \
        @PORTS@ $ports @LENGTHS@ [join $length_lines \n]] $shift_bench]
} else {
    set summary "[expr {3 * [tcl::mathfunc::max {*}$lengths]}] shift cycles and 2 capture cycles"
    set probes {}
    set flop 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend length_lines [format "        first\[%d\] = %d;" $chain $flop]
        foreach inst [lindex $members $chain] {
            set path u_dut
            foreach part [split [$inst getName] /] {
                set part [string map {\\ {}} $part]
                append path . [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part] ? $part : "\\$part "}]
            }
            foreach {wire pin} {flop_d D flop_q Q flop_clock CLK} {
                lappend probes "    assign $wire\[$flop\] = $path.$pin;"
            }
            incr flop
        }
    }
    set bench [string map [list @LEVEL@ $level @CHAINS@ $chains @FLOPS@ $flop \
        @LONGEST@ [tcl::mathfunc::max {*}$lengths] @HELD@ [expr {max($held, 1)}] @PORTS@ $ports \
        @PROBES@ [join $probes \n] @LENGTHS@ [join $length_lines \n]] $capture_bench]
}
set file [open $work/${name}_tb.v w]
puts $file $bench
close $file

# Simulate with the kit's cell and SRAM models
set models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files [list $work/${name}_tb.v {*}[lmap netlist $netlists { file normalize $netlist }] \
    $models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro [lsort -unique $all_macros] {
    lappend files $models/sg13g2_sram/verilog/$macro.v
}
set file [open $work/files.f w]
puts $file [join $files \n]
close $file
set command [string map [list @TOP@ ${name}_tb @FILES@ $work/files.f] $simulate]
puts "$name $level: simulating $summary, log in $work/simulation.log"
set status [catch {exec sh -c "$command > $work/simulation.log 2>&1"} message]
set file [open $work/simulation.log]
set log [read $file]
close $file
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
    fault "the simulation timed out, see $work/simulation.log"
    finish
}

# Read the shift result
if {$check eq "shift"} {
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
}

# Read the capture result
set names {alternating random}
set reports 0
foreach line [split $log \n] {
    if {[regexp {^(pattern \d+: |shift cycle)} $line]} {
        puts "    $line"
    }
    if {![regexp {^pattern (\d+) chain (\d+): (\d+) flops, (\d+) wrong, first wrong (-?\d+), (\d+) loaded wrong, (\d+) captured wrong, (\d+) unloaded wrong, (\d+) held, (\d+) unknown$} \
        $line -> pattern chain flops wrong first loaded captured unloaded held unknown]} continue
    incr reports
    set text "chain $chain, [lindex $names $pattern]: $flops flops, $wrong wrong"
    if {$first >= 0} {
        set flop [[lindex $members $chain $first] getName]
        append text ", first wrong flop $flop ($loaded loaded, $captured captured, $unloaded unloaded)"
        fault "chain $chain, [lindex $names $pattern] pattern: $wrong of $flops flops wrong, the first at $flop"
    }
    puts "    $text, $held held by a closed clock gate, $unknown unknown"
    if {$unknown == $flops} {
        fault "chain $chain, [lindex $names $pattern] pattern: every captured value is unknown"
    }
}
set idle 0
foreach line [split $log \n] {
    if {[regexp {^chain (\d+): (\d+) flops clocked in no capture$} $line -> chain flops]} {
        puts "    chain $chain: $flops flops clocked in neither capture"
        incr idle
    }
}
if {![regexp {CAPTURE RESULT (\d+) of (\d+) chains failed} $log -> failed total] || $reports != 2 * $chains || $idle != $chains} {
    fault "the simulation ended without a full result (status $status, $reports of [expr {2 * $chains}] chain reports), see $work/simulation.log"
} elseif {$failed && !$faults} {
    fault "$failed of $total chains failed, but no chain report names a wrong bit"
} elseif {$status} {
    fault "the simulator exited with an error, see $work/simulation.log"
}
finish
