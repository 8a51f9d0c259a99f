yosys -import
source flow/config.tcl
package require json

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_json]
set description [json::json2dict [read $channel]]
close $channel

# the clock gate is the kit's cell, not its behavioural model
set sources {}
foreach file [dict get $description files] {
  if {[file tail $file] eq "ipf_clock_gate.sv"} {
    set file flow/cells/ipf_clock_gate.v
  }
  lappend sources $file
}

# abc reads plain liberty only
set objects $flow_dir/objects
file mkdir $objects
proc plain_liberty {file} {
  if {[file extension $file] ne ".gz"} {
    return $file
  }
  set plain $::objects/[file rootname [file tail $file]]
  if {![file exists $plain]} {
    exec gzip -dc $file > $plain
  }
  return $plain
}
set synth_libs {}
foreach file [corner_libs SS $synth_vt] {
  lappend synth_libs [plain_liberty $file]
}
set flop_lib [lsearch -inline $synth_libs *SEQ_RVT_SS*]

# cells and macros as black boxes
foreach file [concat $synth_libs $macro_libs] {
  read_liberty -lib $file
}

read_slang -D SYNTHESIS --top $design {*}$sources
hierarchy -check -top $design

# the expander's two-word buffers become flops word by word here, before synthesis can widen each
# into one word of twice the width, so that every flop is named after its RTL word and bit, as the
# RTL check pairs registers by name
yosys proc
yosys flatten
opt_clean
memory_collect
memory_map

# the generic synthesis script without state machine recoding, and with every register of unknown
# power-up value kept apart from its equals (-keepdc), so that each RTL register has its own flop
check
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc

# carry chains as Kogge-Stone prefix trees: the ripple chain of the 51-bit line adders alone
# took 1.2 ns at the slow corner
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove

# register cells take the names of their registers, bit by bit, so that the RTL check pairs every
# register with its partner
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -keepdc
setundef -zero

# map for delay at the slow corner
set constraints $objects/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
set liberty_args {}
foreach file $synth_libs {
  lappend liberty_args -liberty $file
}
set script_args {}
if {$synth_abc_script ne ""} {
  set script_args [list -script $synth_abc_script]
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_delay_ps {*}$script_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
