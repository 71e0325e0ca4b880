# Proof that a patched copy of an RTL module gives the outputs of the module itself
# usage: tclsh tests/mutants/prove_unseen.tcl PATCH OUT_DIR [SECONDS]; exit 0 only when proved

if {[llength $argv] < 2} {
  puts "usage: prove_unseen.tcl PATCH OUT_DIR \[SECONDS\]"
  exit 1
}
lassign $argv patch_file out_dir seconds
if {$seconds eq ""} {
  set seconds 600
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set patch_file [file normalize $patch_file]
set out_dir [file normalize $out_dir]
set name [file rootname [file tail $patch_file]]

proc fail {message} {
  puts "FAIL $::name: $message"
  exit 1
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# module that the patch changes, and its miter
if {![file exists $patch_file]} {
  fail "no patch $patch_file"
}
if {![regexp -line {^\+\+\+ b/(rtl/(\w+)\.sv)} [read_text $patch_file] -> source module]} {
  fail "the patch changes no file rtl/NAME.sv"
}
set miter [file join $root tests mutants ${module}_miter.sv]
if {![file exists $miter]} {
  fail "no miter for $module (tests/mutants/${module}_miter.sv)"
}

# changed copy, renamed
file delete -force $out_dir
file mkdir [file join $out_dir copy rtl]
file copy [file join $root $source] [file join $out_dir copy rtl]
if {[catch {exec patch -s -p1 -d [file join $out_dir copy] < $patch_file} message]} {
  fail "patch does not apply: $message"
}
set original [read_text [file join $root $source]]
set changed [read_text [file join $out_dir copy $source]]
if {$changed eq $original} {
  fail "the patch changes nothing"
}
if {[regsub -line "^module $module\\M" $changed "module ${module}_changed" changed] != 1} {
  fail "no module $module in $source"
}
write_text [file join $out_dir ${module}_changed.sv] $changed

# Both copies start from zeros, as in the sign-off's own proof, with reset,
# clock and every other input free from then on. The proof is a k-induction
# on z3 that also asserts the miter's states_match, because the outputs
# alone are not inductive. Where it fails, pdr decides on the outputs alone:
# it finds its own invariant or a trace in which an output differs.
set design [list [file join $root $source] [file join $out_dir ${module}_changed.sv] \
  [file join $root rtl clock_gate.sv] [file join $root tests mutants clock_gate_cell.sv]]
set sby "\[tasks\]
induction
search

\[options\]
mode prove
induction: depth 8
multiclock on
aigsmt z3

\[engines\]
induction: smtbmc z3
search: abc pdr

\[script\]
read_slang --ignore-assertions --top ${module}_miter [join [lmap path [concat $design [list $miter]] {file tail $path}]]
prep -top ${module}_miter
cd ${module}_miter
add -assert outputs_match
induction: add -assert states_match
add -assume scan_off
cd ..
memory_map
setundef -undriven -init -zero

\[files\]
[join [concat $design [list $miter]] "\n"]
"
write_text [file join $out_dir proof.sby] $sby

# one task's verdict from its log: PASS, FAIL or NONE
proc run_task {task seconds} {
  set log_file [file join $::out_dir $task.log]
  catch {exec timeout $seconds sby -f [file join $::out_dir proof.sby] $task >& $log_file}
  set log [read_text $log_file]
  if {[regexp {DONE \(PASS, rc=0\)} $log]} {
    return PASS
  }
  if {[regexp {DONE \(FAIL, rc=2\)} $log]} {
    return FAIL
  }
  return NONE
}

set passed "$module and its changed copy give the same outputs in every cycle"
if {[run_task induction $seconds] eq "PASS"} {
  puts "PASS $name: $passed (k-induction)"
  exit 0
}
switch -- [run_task search $seconds] {
  PASS {
    puts "PASS $name: $passed (pdr)"
    exit 0
  }
  FAIL {
    fail "the outputs differ, trace in [file join $out_dir proof_search engine_0]"
  }
}
fail "no answer within $seconds s, see [file join $out_dir induction.log] and [file join $out_dir search.log]"
