# synthesis hook, run on the elaborated design before the stock script

# arrays become registers word by word before synthesis merges their ports
# into wide words, so that each register keeps its name from the rtl
yosys memory_collect
yosys memory_map

yosys proc

# state machines keep the rtl's encoding and register names: Yosys's FSM
# recoding turned engine_state into five one-hot registers and two unnamed
# ones, beside which switch_wait (engine_next == ENGINE_WAIT, registered)
# could not be paired with the rtl
yosys setattr -set fsm_encoding {"none"} w:*

# out_stage's last_beat has no reset, and every load writes ones into its
# three low bits (every block length is a multiple of 32 samples); opt_dff
# takes the rtl's unknown power-up value as that constant and removes the
# bits, so the netlist differs from the rtl until the first load; a keep
# alone does not hold, since opt_dff re-creates the register when it adds
# the load enable, so an initial value of zero stops the replacement; the
# flip-flops carry no initial value into the mapped netlist
yosys select -set last_beat out_stage$*/w:last_beat %ci1 out_stage$*/t:*ff* %i
yosys select -assert-count 1 @last_beat
yosys setattr -set keep 1 @last_beat
yosys setattr -set init 8'b00000000 out_stage$*/w:last_beat
yosys select -clear

# registered copies
# the rtl registers some signals more than once to share out their fan-out
# (the four copies of rd_inverse, the butterfly's slot controls); the stock
# script merges equal registers into one, which then drives every copy's
# load, so each register that a trial optimization would merge with another
# is kept, with its partner; the trial optimizes the coarse cells and then
# the mapped gates, where bits of wide registers merge, and is repeated
# until it merges no register
set kept {}
file delete $::env(REPORTS_DIR)/synth_kept_registers.txt
set merge_log $::env(RESULTS_DIR)/synth_merge_trial.log
set keep_file $::env(RESULTS_DIR)/synth_kept_registers.sel
for {set round 0} {$round < 8} {incr round} {
  yosys design -save canonical
  yosys tee -q -o $merge_log debug opt
  yosys tee -q -a $merge_log debug techmap
  yosys tee -q -a $merge_log debug opt -fast -full
  yosys design -load canonical
  # a merged register shows as a redirected Q output, "\a = \b"; the
  # trial may first slice a register by bit, so the registers are found
  # again by the wires that they drive
  set module ""
  set found {}
  set log [open $merge_log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {Finding identical cells in module `\\(.*)'\.} $line -> module]} {
      continue
    }
    if {[regexp {Redirecting output \\Q: (.*)$} $line -> sides]} {
      foreach {- wire} [regexp -all -inline {\\(\S+)} $sides] {
        lappend found $module/$wire
      }
    }
  }
  close $log
  set found [lsort -unique $found]
  puts "registered copies: round $round, [llength $found] wires of merged registers"
  if {[llength $found] == 0} {
    break
  }
  set out [open $keep_file w]
  puts $out [join $found "\n"]
  close $out
  yosys select -read $keep_file
  yosys select % %ci1 t:*ff* %i
  yosys tee -q -a $::env(REPORTS_DIR)/synth_kept_registers.txt select -list
  yosys setattr -set keep 1
  yosys select -clear
  lappend kept {*}$found
}
if {[llength $found] != 0} {
  error "registered copies: still merging after $round rounds"
}
