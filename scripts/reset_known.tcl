# Known control outputs after reset

set level $::env(RESET_LEVEL)
set sources $::env(RESET_SOURCES)
set work [file normalize $::env(RESET_WORK)]
set simulate $::env(RESET_SIMULATE)
set cycles 300
set faults 0
file mkdir $work

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc finish {} {
    if {$::faults} {
        puts "reset_known $::level: FAIL ($::faults faults)"
        exit 1
    }
    puts "reset_known $::level: PASS"
    exit 0
}

# Read the ports of the level
# Data buses carry samples and read data, which may be unknown until written, so only the other outputs are checked.
set data_pattern {*_data *_rdata *_wdata osc_value}
proc is_data {name} {
    foreach pattern $::data_pattern {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set header ""
foreach path $sources {
    if {![file exists $path]} {
        fault "$path is missing"
        finish
    }
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    if {[regexp "\\mmodule\\s+$level\\M(\[^;\]*);" $text -> header]} break
}
if {$header eq ""} {
    fault "no source holds module $level"
    finish
}
set inputs {}
set outputs {}
foreach {match direction range name} [regexp -all -inline {\m(input|output)\s+(?:wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)} $header] {
    if {$direction eq "input"} {
        dict set inputs $name $range
    } else {
        dict set outputs $name $range
    }
}
set clocks [lmap clock {core_clk ring_clk} { expr {[dict exists $inputs $clock] ? $clock : [continue]} }]
set resets [lmap name [dict keys $inputs] { expr {[string match *_rst_n $name] ? $name : [continue]} }]
set checked [lmap name [dict keys $outputs] { expr {[is_data $name] ? [continue] : $name} }]
if {"core_clk" ni $clocks || ![llength $resets] || ![llength $checked]} {
    fault "$level lacks core_clk, a reset or a control output"
    finish
}
puts "reset_known $level: clocks $clocks, resets $resets"
puts "reset_known $level: checking [join $checked {, }]"

# Write the testbench
# The inputs and every register start unknown. All resets are asserted together before any input is driven,
# then each reset alone, each for its minimum length of 320 ns and followed by $cycles core cycles.
set declarations {}
set connections {}
set idle {}
set random {}
foreach {name range} $inputs {
    if {$name in $clocks} {
        lappend declarations "    reg $name = 1'b0;"
    } else {
        lappend declarations "    reg $range $name;"
    }
    lappend connections "        .$name\($name\)"
    if {$name in $clocks || $name in $resets} continue
    if {[is_data $name]} {
        lappend random "            $name = \$random(seed);"
    } else {
        lappend idle "        $name = 0;"
    }
}
set checks {}
foreach {name range} $outputs {
    lappend declarations "    wire $range $name;"
    lappend connections "        .$name\($name\)"
    if {$name ni $checked} continue
    lappend declarations "    reg seen_$name = 1'b0;"
    lappend checks [string map [list @NAME@ $name] {        if (^@NAME@ === 1'bx) begin
            if (!seen_@NAME@)
                $display("UNKNOWN @NAME@ = %b at %0.1f ns, %0s", @NAME@, $realtime, phase);
            seen_@NAME@ = 1'b1;
            unknown = unknown + 1;
        end}]
}
set clock_lines [list "    always #3.6165 core_clk = !core_clk;"]
if {"ring_clk" in $clocks} {
    lappend clock_lines "    always #10 ring_clk = !ring_clk;"
}
set phases [list [list "all resets" $resets]]
if {[llength $resets] > 1} {
    foreach reset $resets {
        lappend phases [list "$reset alone" [list $reset]]
    }
}
set phase_lines {}
foreach phase $phases {
    lassign $phase text names
    lappend phase_lines "        phase = \"$text\";"
    lappend phase_lines "        \$display(\"asserting %0s at %0.1f ns\", phase, \$realtime);"
    foreach reset $names {
        lappend phase_lines "        $reset = 1'b0;"
    }
    if {$text eq "all resets"} {
        lappend phase_lines "        #160;" {*}$idle "        #160;"
    } else {
        lappend phase_lines "        #320;"
    }
    foreach reset $names {
        lappend phase_lines "        $reset = 1'b1;"
    }
    lappend phase_lines "        checking = 1'b1;"
    lappend phase_lines "        repeat ($cycles) @(posedge core_clk);"
    lappend phase_lines "        #1.3;"
}
set file [open $work/reset_known_tb.v w]
puts $file [string map [list @LEVEL@ $level @DECLARATIONS@ [join $declarations \n] @CONNECTIONS@ [join $connections ",\n"] \
    @CLOCKS@ [join $clock_lines \n] @RANDOM@ [join $random \n] @CHECKS@ [join $checks \n] \
    @EDGES@ [join [lmap clock $clocks { format "negedge %s" $clock }] " or "] @PHASES@ [join $phase_lines \n]] {`timescale 1ns/1ps
module reset_known_tb;
@DECLARATIONS@
    reg checking = 1'b0;
    reg [8*24-1:0] phase = "start";
    integer unknown = 0;
    integer samples = 0;
    integer seed = 1;

    @LEVEL@ u_dut (
@CONNECTIONS@
    );

@CLOCKS@

    // Drive new data on the data inputs every core cycle
    always @(posedge core_clk) begin
        if (checking) begin
@RANDOM@
        end
    end

    // Check the control outputs on every falling clock edge after the first release
    always @(@EDGES@) begin
        if (checking) begin
            samples = samples + 1;
@CHECKS@
        end
    end

    // Assert the resets from an unknown start, and drive the inputs idle halfway through the first reset
    initial begin
        #1.7;
@PHASES@
        $display("RESET RESULT %0d unknown control output samples of %0d", unknown, samples);
        $finish;
    end
endmodule}]
close $file
puts "reset_known $level: wrote $work/reset_known_tb.v"

# Simulate the RTL in four states
set models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set files [list $work/reset_known_tb.v {*}[lmap path $sources { file normalize $path }] \
    $models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach path [glob -nocomplain $models/sg13g2_sram/verilog/RM_IHPSG13_1P_*_c2_bm_bist.v] {
    if {[regexp {RM_IHPSG13_1P_(64x64|256x32)_} $path]} {
        lappend files $path
    }
}
set file [open $work/files.f w]
puts $file [join $files \n]
close $file
set command [string map [list @TOP@ reset_known_tb @FILES@ $work/files.f] $simulate]
puts "reset_known $level: simulating, log in $work/simulation.log"
set status [catch {exec sh -c "$command > $work/simulation.log 2>&1"} message]
set file [open $work/simulation.log]
set log [read $file]
close $file
foreach line [split $log \n] {
    if {[regexp {^(asserting|UNKNOWN|RESET RESULT)} $line]} {
        puts "    $line"
    }
}
if {![regexp {RESET RESULT (\d+) unknown} $log -> unknown]} {
    fault "the simulation ended without a result (status $status), see $work/simulation.log"
} elseif {$unknown} {
    fault "$unknown samples of control outputs were unknown after reset"
} elseif {$status} {
    fault "the simulator exited with an error, see $work/simulation.log"
}
finish
