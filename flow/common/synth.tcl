# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import
source [file dirname [info script]]/platform.tcl

set top     $::env(SYNTH_TOP)
set target  $::env(SYNTH_TARGET_PS)
set sources $::env(SYNTH_SOURCES)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set netlist $::env(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set logic_libs [liberty_files ss $vt_flavours]
set flop_lib   [lsearch -inline -glob [liberty_files ss $vt_primary] *SEQ*]
foreach lib [liberty_files ss $vt_all] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

# The flow's clock_gate binds the wrapper to the kit ICG, so the behavioural
# latch in rtl/ is never read.
# Hardened partitions and macros stay black boxes of their own views
set blackbox_args {}
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
foreach module $blackboxes {
  lappend blackbox_args --blackboxed-module $module
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty -lib $lib
  }
}

read_slang {*}$blackbox_args [file dirname [info script]]/clock_gate.sv {*}$sources \
  -y rtl --libext .sv --top $top --keep-hierarchy
hierarchy -check -top $top

chformal -remove
delete {t:$print} {t:$check}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -run :fine
opt -fast -full
memory_map
opt -full
techmap

# Flops take their register's name inside its own module before flattening.
# Renamed after flattening, a flop would take whichever alias of its output
# sorts first, often a port name of the unit that reads it.
yosys rename -wire {t:$_*DFF*}
flatten
synth -top $top -flatten -noabc -run fine:
opt -purge

# Fine synthesis rebuilds a few flops (opt_dff giving a one-bit slice of a
# register its own enable), and the new cells carry generated names, which
# the netlist would write as numbers. Their register names are worked out
# here, on a copy of the design, by the same rename as above, and given
# after mapping. Renamed here, the cells would be stored in another order,
# and ABC would map the logic differently.
set listed [tee -q -s result.string select -list {t:$_*DFF*} {n:$*} %i]
set unnamed_flops [lsearch -all -inline -not -exact [split $listed "\n"] {}]
set flop_renames {}
design -save unnamed_flops
design -push
design -load unnamed_flops
set index 0
foreach entry $unnamed_flops {
  setattr -set orust_flop $index $entry
  incr index
}
yosys rename -wire {t:$_*DFF*} {n:$*} %i
set index 0
foreach entry $unnamed_flops {
  set listed [tee -q -s result.string select -list a:orust_flop=$index]
  set named [lsearch -all -inline -not -exact [split $listed "\n"] {}]
  set old [string range $entry [expr {[string first / $entry] + 1}] end]
  set new [string range [lindex $named 0] [expr {[string first / [lindex $named 0]] + 1}] end]
  if {[llength $named] != 1} {
    error "flop $entry: found [llength $named] times after renaming"
  }
  if {[string index $new 0] ne "\$"} {
    lappend flop_renames $old $new
  } elseif {[llength [tee -q -s result.string select -list $entry {%co:+[Q]} {w:*$fsm$*} %i]] == 0} {
    # A flop of a state register that the FSM pass re-encoded has no
    # register of the RTL to be named after; any other must have one.
    error "flop $entry: no register name"
  }
  incr index
}
design -pop
design -delete unnamed_flops

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic for delay
# ----------------------------------------------------------------------------

setundef -zero

set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load $abc_load_ff"
close $stream

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# SOP balancing ahead of mapping keeps wide AND and OR trees logarithmic,
# where the stock delay script maps them as serial chains.
abc -D $target -script [file dirname [info script]]/abc_delay.script \
  -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $abc_driver A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.rpt check -mapped
check -assert -mapped

set stat_args {}
foreach lib [liberty_files ss $vt_all] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_area.rpt stat {*}$stat_args

set report [open $out_dir/synth_vt.rpt w]
set total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
foreach {vt tag} {L LVT R RVT SL SLVT} {
  set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$vt] 0]
  puts $report [format "%-6s %7d  %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

# A placed partition is a cell to OpenROAD, which takes no parameters
foreach module $blackboxes {
  setparam -unset EB_DEPTH t:$module
}

# The flops rebuilt by fine synthesis take their register names
yosys cd $top
foreach {old new} $flop_renames {
  yosys rename $old $new
}
yosys cd ..
log "flops given their register names: [expr {[llength $flop_renames] / 2}] of [llength $unnamed_flops] rebuilt"

write_verilog -noattr -noexpr -nohex -nodec $netlist
