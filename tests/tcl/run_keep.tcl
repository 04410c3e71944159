# STEPS KEPT BY A RESUMED RUN
# Sourced by unit.tcl after loop_keep.tcl, whose keep_check it uses.

# The steps here are a small shell program that appends a line to a count
# file, copies its input file and lists its input folder into its output
# folder, and fails while a flag file exists. The count and flag paths are
# written into the program, because a path on the command line would be
# read as an input. eco::root points at a scratch code tree while these
# checks run, and eco::note is quietened.
set resume_dir [file join $work run_keep]
set resume_out [file join $resume_dir run]
set resume_count [file join $resume_dir count.txt]
set resume_flag [file join $resume_dir fail]
set resume_program [file join $resume_dir bin step]
set resume_root $eco::root
set resume_note [info body eco::note]
set resume_code [file join $resume_dir code]
file mkdir [file join $resume_dir bin] [file join $resume_code tcl eco] [file join $resume_code scripts eco]
eco::write_text [file join $resume_code tcl eco layer.tcl] "proc layer {} { return 1 }\n"
eco::write_text [file join $resume_code scripts eco tool] "#!/bin/sh\necho tool\n"
eco::write_text $resume_count ""
eco::write_text $resume_program [join [list \
  "#!/bin/sh" \
  "echo \"\$*\" >> '$resume_count'" \
  "mkdir -p \"\$1\"" \
  "cat \"\$2\" > \"\$1/result\"" \
  "(cd \"\$3\" && find . -type f | sort | xargs -r cat) > \"\$1/listing\"" \
  "test ! -e '$resume_flag'" ""] \n]
file attributes $resume_program -permissions 0755
set eco::root $resume_code
proc eco::note { message } {}

# Writes and reads that a broken step cannot stop, so that the checks
# after it still run
proc resume_write { path text } {
  file mkdir [file dirname $path]
  eco::write_text $path $text
}

proc resume_read { path } {
  return [expr {[file isfile $path] ? [eco::read_text $path] : ""}]
}

proc resume_runs {} {
  global resume_count
  return [llength [split [string trim [eco::read_text $resume_count]] \n]]
}

proc resume_outputs { name } {
  global resume_out
  set folder [file join $resume_out $name]
  return [list $folder $folder.partial]
}

# One call of run_step for step `name` on an input file and folder: ran,
# kept, or failed with run_step's message. The last word is the step's own
# result file, which counts by name alone.
proc resume_step { name input folder } {
  global resume_out resume_program
  set folder_out [file join $resume_out $name]
  set command [list $resume_program $folder_out $input $folder [file join $folder_out result]]
  set before [resume_runs]
  if { [catch { eco::run_step $resume_out $name $command [resume_outputs $name] \
                  [list [file join $folder_out result]] } message] } {
    return "failed: $message"
  }
  return [expr {[resume_runs] > $before ? "ran" : "kept"}]
}

# An input file and folder of the step's own, with a file one level down
proc resume_inputs { name } {
  global resume_dir
  set folder [file join $resume_dir inputs $name]
  file mkdir [file join $folder library cells]
  eco::write_text [file join $folder input.txt] "input of $name\n"
  eco::write_text [file join $folder library top.txt] "top\n"
  eco::write_text [file join $folder library cells inv.txt] "inv x1\n"
  return [list [file join $folder input.txt] [file join $folder library]]
}

proc resume_result { name } {
  global resume_out
  return [resume_read [file join $resume_out $name result]]
}

# The step's result after `path` is given new content
proc resume_changed { name input library path } {
  resume_write $path "[resume_read $path]changed\n"
  return [resume_step $name $input $library]
}

proc resume_bytes { path bytes } {
  set channel [open $path wb]
  puts -nonewline $channel $bytes
  close $channel
}

proc resume_later { path } {
  file mtime $path [expr {[file mtime $path] + 3600}]
}

proc resume_prepare {} {
  global resume_out
  if { [catch { eco::prepare_run_folder $resume_out } message] } {
    return $message
  }
  return ok
}

# Step lines of steps.txt, without its comments
proc resume_lines {} {
  global resume_out
  set path [file join $resume_out steps.txt]
  if { ![file isfile $path] } {
    return "no steps.txt"
  }
  set lines {}
  foreach line [split [eco::read_text $path] \n] {
    if { [string trim $line] ne {} && [string index $line 0] ne "#" } {
      lappend lines $line
    }
  }
  return $lines
}

# FIRST RUN
keep_check run_keep_prepare_missing {[resume_prepare] eq "ok" && [file isdirectory $resume_out]}
keep_check run_keep_prepare_no_steps {[resume_lines] eq {}}
lassign [resume_inputs plain] input library
keep_check run_keep_first_runs {[resume_step plain $input $library] eq "ran"}
keep_check run_keep_first_result {[resume_result plain] eq "input of plain\n"}

# SAME INPUTS
keep_check run_keep_same_kept {[resume_step plain $input $library] eq "kept"}
keep_check run_keep_same_again {[resume_step plain $input $library] eq "kept"}

# A later date on every input, the program and the code keeps the step.
lassign [resume_inputs touched] input library
keep_check run_keep_touch_first {[resume_step touched $input $library] eq "ran"}
foreach path [list $input [file join $library cells inv.txt] $resume_program \
                [file join $resume_code tcl eco layer.tcl] [file join $resume_code scripts eco tool]] {
  resume_later $path
}
keep_check run_keep_touch_kept {[resume_step touched $input $library] eq "kept"}

# INPUT FILE CHANGED
lassign [resume_inputs file_changed] input library
keep_check run_keep_file_first {[resume_step file_changed $input $library] eq "ran"}
resume_write $input "input of file_changed, revised\n"
keep_check run_keep_file_reruns {[resume_step file_changed $input $library] eq "ran"}
keep_check run_keep_file_new_result {[resume_result file_changed] eq "input of file_changed, revised\n"}
keep_check run_keep_file_then_kept {[resume_step file_changed $input $library] eq "kept"}

# Back to the first content, the step runs again.
resume_write $input "input of file_changed\n"
keep_check run_keep_file_restored {[resume_step file_changed $input $library] eq "ran"}

# INPUT FOLDER CHANGED
lassign [resume_inputs folder_changed] input library
keep_check run_keep_folder_first {[resume_step folder_changed $input $library] eq "ran"}
resume_write [file join $library cells inv.txt] "inv x2\n"
keep_check run_keep_folder_content {[resume_step folder_changed $input $library] eq "ran"}
resume_write [file join $library cells nand.txt] "nand x1\n"
keep_check run_keep_folder_added {[resume_step folder_changed $input $library] eq "ran"}

# A file moved inside the folder with its content
file rename [file join $library cells nand.txt] [file join $library nand.txt]
keep_check run_keep_folder_moved {[resume_step folder_changed $input $library] eq "ran"}
file delete [file join $library nand.txt]
keep_check run_keep_folder_removed {[resume_step folder_changed $input $library] eq "ran"}
keep_check run_keep_folder_then_kept {[resume_step folder_changed $input $library] eq "kept"}

# HIDDEN FILES IN AN INPUT FOLDER
lassign [resume_inputs hidden] input library
resume_write [file join $library .version] "1\n"
resume_write [file join $library .cache cells.txt] "inv nand\n"
keep_check run_keep_hidden_first {[resume_step hidden $input $library] eq "ran"}
resume_later [file join $library .version]
resume_later [file join $library .cache cells.txt]
keep_check run_keep_hidden_touched {[resume_step hidden $input $library] eq "kept"}
resume_write [file join $library .version] "2\n"
keep_check run_keep_hidden_file {[resume_step hidden $input $library] eq "ran"}
resume_write [file join $library .cache cells.txt] "inv nand nor\n"
keep_check run_keep_hidden_folder_file {[resume_step hidden $input $library] eq "ran"}
resume_write [file join $library .cache .index] "2\n"
keep_check run_keep_hidden_added {[resume_step hidden $input $library] eq "ran"}
file rename [file join $library .cache cells.txt] [file join $library .cache cells.lib]
keep_check run_keep_hidden_renamed {[resume_step hidden $input $library] eq "ran"}
keep_check run_keep_hidden_then_kept {[resume_step hidden $input $library] eq "kept"}

# BLOCK DESCRIPTION
# A description on the command line brings in the files it names by
# absolute path. The step program reads none of them.
lassign [resume_inputs described] input library
set platform [file join $resume_dir inputs described platform]
set described [dict create \
  lef [file join $platform cells.lef] \
  liberty [file join $platform slow.lib] \
  sdc [file join $platform top.sdc] \
  spef [file join $platform top.spef] \
  layer_rc [file join $platform setRC.tcl] \
  odb [file join $platform start.odb]]
dict for {kind path} $described {
  resume_write $path "$kind 1\n"
}
resume_write [file join $platform tech.lef] "tech 1\n"
set missing [file join $platform typ.spef]
resume_write $input [join [list \
  "block unit_top" \
  "odb [dict get $described odb]" \
  "lef [file join $platform tech.lef] [dict get $described lef]" \
  "corner slow [dict get $described liberty]" \
  "mode func [dict get $described sdc] SIGNOFF_MODE=func" \
  "spef slow [dict get $described spef]" \
  "spef typ $missing" \
  "workdir $platform" \
  "layer_rc [dict get $described layer_rc]" ""] \n]
keep_check run_keep_described_first {[resume_step described $input $library] eq "ran"}
keep_check run_keep_described_missing {[resume_step described $input $library] eq "kept"}
dict for {kind path} $described {
  resume_later $path
}
keep_check run_keep_described_touched {[resume_step described $input $library] eq "kept"}

# Each named file in turn, the second of the LEF line among them
dict for {kind path} $described {
  resume_write $path "$kind 2\n"
  keep_check run_keep_described_$kind {[resume_step described $input $library] eq "ran"}
}
keep_check run_keep_described_then_kept {[resume_step described $input $library] eq "kept"}

# A named file that appears later counts from then on.
resume_write $missing "spef typ\n"
keep_check run_keep_described_appears {[resume_step described $input $library] eq "ran"}

# A file whose first line is not a block line names nothing, even with a
# block line further down.
lassign [resume_inputs not_described] input library
set named [file join $resume_dir inputs not_described platform slow.lib]
resume_write $named "liberty 1\n"
resume_write $input "design unit_top\ncorner slow $named\nblock unit_top\nlib $named\n"
set first_run [resume_step not_described $input $library]
resume_write $named "liberty 2\n"
keep_check run_keep_not_described_kept {$first_run eq "ran" && [resume_step not_described $input $library] eq "kept"}

# A first line that only starts like a block line names nothing: a longer
# first word, a space ahead of it, or a tab after it.
foreach {name first_line} [list blockade "blockade unit_top" indented " block unit_top" tabbed "block\tunit_top"] {
  lassign [resume_inputs $name] input library
  set named [file join $resume_dir inputs $name platform slow.lib]
  resume_write $named "liberty 1\n"
  resume_write $input "$first_line\ncorner slow $named\n"
  set first_run [resume_step $name $input $library]
  keep_check run_keep_${name}_kept {$first_run eq "ran" && [resume_changed $name $input $library $named] eq "kept"}
}

# UNBALANCED QUOTES, BRACES AND BRACKETS
# A file that opens a quote, brace or bracket and never closes it is an
# input like any other and counts by its content.
foreach {name text} [list \
  quoted "\"quoted header\nnet a \} b \[c\n" \
  braced "\{open brace\nmode \"func\n" \
  bracketed "\[open bracket\n\$env(HOME) \[exec false\]\n"] {
  lassign [resume_inputs $name] input library
  resume_write $input $text
  keep_check run_keep_${name}_runs {[resume_step $name $input $library] eq "ran"}
  keep_check run_keep_${name}_kept {[resume_step $name $input $library] eq "kept"}
  keep_check run_keep_${name}_changed {[resume_changed $name $input $library $input] eq "ran"}
}

# Binary, with bytes that are not UTF-8
lassign [resume_inputs binary] input library
resume_bytes $input "\{\x00\xff\xfe\"\x80\nblock \x00\n"
keep_check run_keep_binary_runs {[resume_step binary $input $library] eq "ran"}
keep_check run_keep_binary_kept {[resume_step binary $input $library] eq "kept"}
resume_bytes $input "\{\x00\xff\xfe\"\x81\nblock \x00\n"
keep_check run_keep_binary_changed {[resume_step binary $input $library] eq "ran"}

# In a block description the words of a line are split at white space, so a
# file named after an open quote, brace or bracket counts, and so do the
# lines that follow.
lassign [resume_inputs unmatched] input library
set platform [file join $resume_dir inputs unmatched platform]
set unmatched [dict create \
  quote [file join $platform setRC.tcl] \
  brace [file join $platform top.sdc] \
  bracket [file join $platform cells.lef] \
  after [file join $platform slow.lib]]
dict for {kind path} $unmatched {
  resume_write $path "$kind 1\n"
}
resume_write $input [join [list \
  "block \"unit_top" \
  "env NAME \"a b [dict get $unmatched quote]" \
  "mode func \{ [dict get $unmatched brace]" \
  "lef \[ [dict get $unmatched bracket]" \
  "corner slow [dict get $unmatched after]" ""] \n]
keep_check run_keep_unmatched_runs {[resume_step unmatched $input $library] eq "ran"}
keep_check run_keep_unmatched_kept {[resume_step unmatched $input $library] eq "kept"}
dict for {kind path} $unmatched {
  keep_check run_keep_unmatched_$kind {[resume_changed unmatched $input $library $path] eq "ran"}
}

# LARGE BLOCK DESCRIPTION
# Over 1.5 MB, with a named file on its second line and on its last
lassign [resume_inputs large] input library
set platform [file join $resume_dir inputs large platform]
set large_first [file join $platform tech.lef]
set large_last [file join $platform slow.lib]
resume_write $large_first "tech 1\n"
resume_write $large_last "liberty 1\n"
set filler [string repeat "fill_cells FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R\n" 24000]
resume_write $input "block unit_top\nlef $large_first\n${filler}corner slow $large_last\n"
keep_check run_keep_large_runs {[file size $input] > 1500000 && [resume_step large $input $library] eq "ran"}
keep_check run_keep_large_kept {[resume_step large $input $library] eq "kept"}
keep_check run_keep_large_first {[resume_changed large $input $library $large_first] eq "ran"}
keep_check run_keep_large_last {[resume_changed large $input $library $large_last] eq "ran"}

# OWN OUTPUTS
# The result file and the output folder are words of the command. Their
# content changes between runs, and counts for nothing.
lassign [resume_inputs own_output] input library
keep_check run_keep_own_first {[resume_step own_output $input $library] eq "ran"}
resume_write [file join $resume_out own_output result] "edited after the run\n"
resume_write [file join $resume_out own_output extra.txt] "more\n"
keep_check run_keep_own_content {[resume_step own_output $input $library] eq "kept"}
keep_check run_keep_own_untouched {[resume_result own_output] eq "edited after the run\n"}

# MISSING OUTPUT
lassign [resume_inputs missing] input library
keep_check run_keep_missing_first {[resume_step missing $input $library] eq "ran"}
file delete [file join $resume_out missing result]
keep_check run_keep_missing_reruns {[resume_step missing $input $library] eq "ran"}
keep_check run_keep_missing_made {[resume_result missing] eq "input of missing\n"}

# FAILED STEP
lassign [resume_inputs broken] input library
resume_write $resume_flag ""
keep_check run_keep_broken_raises {[string match "failed: *step broken failed*" [resume_step broken $input $library]]}
file delete $resume_flag
keep_check run_keep_broken_reruns {[resume_step broken $input $library] eq "ran"}
keep_check run_keep_broken_then_kept {[resume_step broken $input $library] eq "kept"}

# A step that had finished, then failed on other inputs, and is given its
# first inputs again: the outputs are the failed run's, so it runs.
lassign [resume_inputs broken_later] input library
keep_check run_keep_broken_later_first {[resume_step broken_later $input $library] eq "ran"}
resume_write $input "input of broken_later, revised\n"
resume_write $resume_flag ""
keep_check run_keep_broken_later_raises {[string match "failed: *" [resume_step broken_later $input $library]]}
file delete $resume_flag
resume_write $input "input of broken_later\n"
keep_check run_keep_broken_later_reruns {[resume_step broken_later $input $library] eq "ran"}
keep_check run_keep_broken_later_result {[resume_result broken_later] eq "input of broken_later\n"}

# STOPPED STEP
# A stop leaves no inputs record, or the record of an earlier content.
lassign [resume_inputs stopped] input library
set record [file join $resume_out steps stopped.inputs]
keep_check run_keep_stopped_first {[resume_step stopped $input $library] eq "ran"}
file delete $record
keep_check run_keep_stopped_no_record {[resume_step stopped $input $library] eq "ran"}
keep_check run_keep_stopped_recorded {[resume_step stopped $input $library] eq "kept"}
resume_write $record "[eco::sha256_text other]\n"
keep_check run_keep_stopped_other_record {[resume_step stopped $input $library] eq "ran"}
keep_check run_keep_stopped_then_kept {[resume_step stopped $input $library] eq "kept"}

# OUTPUTS REMOVED BEFORE A RUN
lassign [resume_inputs stale] input library
keep_check run_keep_stale_first {[resume_step stale $input $library] eq "ran"}
resume_write [file join $resume_out stale left.txt] "stale\n"
file mkdir [file join $resume_out stale.partial]
resume_write [file join $resume_out stale.partial half.txt] "stale\n"
resume_write $input "input of stale, revised\n"
keep_check run_keep_stale_reruns {[resume_step stale $input $library] eq "ran"}
keep_check run_keep_stale_removed {![file exists [file join $resume_out stale left.txt]]}
keep_check run_keep_stale_partial_removed {![file exists [file join $resume_out stale.partial]]}
keep_check run_keep_stale_result {[resume_result stale] eq "input of stale, revised\n"}

# A kept step keeps what its folder holds.
resume_write [file join $resume_out stale notes.txt] "kept\n"
keep_check run_keep_stale_kept {[resume_step stale $input $library] eq "kept" && [file exists [file join $resume_out stale notes.txt]]}

# STEPS TABLE
# steps.txt starts again with each run, and a kept step carries the figures
# of its time file, planted here so that they cannot be measured again.
lassign [resume_inputs timed] input library
set time_file [file join $resume_out timed.time]
keep_check run_keep_table_first {[resume_step timed $input $library] eq "ran"}
resume_write $time_file "\tElapsed (wall clock) time (h:mm:ss or m:ss): 1:02:03.50\n\tMaximum resident set size (kbytes): 204800\n"
set planted [resume_read $time_file]
keep_check run_keep_table_prepare {[resume_prepare] eq "ok" && [resume_lines] eq {}}
keep_check run_keep_table_kept {[resume_step timed $input $library] eq "kept"}
keep_check run_keep_table_plain {[resume_step plain {*}[lrange [resume_inputs plain] 0 1]] eq "kept"}
keep_check run_keep_table_lines {[lindex [resume_lines] 0] eq "timed 3723.5 200 kept" && [llength [resume_lines]] == 2}
keep_check run_keep_table_plain_kept {[lindex [resume_lines] 1 0] eq "plain" && [lindex [resume_lines] 1 end] eq "kept"}
keep_check run_keep_table_time_file {[resume_read $time_file] eq $planted}
resume_write $input "input of timed, revised\n"
keep_check run_keep_table_ran {[resume_step timed $input $library] eq "ran"}
keep_check run_keep_table_ran_line {[lindex [resume_lines] end 0] eq "timed" && [lindex [resume_lines] end end] ne "kept"}

# time writes h:mm:ss past an hour, and 08 and 09 are decimal there.
resume_write $time_file "\tElapsed (wall clock) time (h:mm:ss or m:ss): 1:08:09\n\tMaximum resident set size (kbytes): 2048\n"
keep_check run_keep_table_hour {[resume_step timed $input $library] eq "kept" && [lindex [resume_lines] end] eq "timed 4089.0 2 kept"}

# Under an hour the form is m:ss.ss, with the seconds and their hundredths
# zero-padded.
resume_write $time_file "\tElapsed (wall clock) time (h:mm:ss or m:ss): 0:09.08\n\tMaximum resident set size (kbytes): 2048\n"
keep_check run_keep_table_minutes {[resume_step timed $input $library] eq "kept" && [lindex [resume_lines] end] eq "timed 9.1 2 kept"}
resume_write $time_file "\tElapsed (wall clock) time (h:mm:ss or m:ss): 2:00:00\n\tMaximum resident set size (kbytes): 2048\n"
keep_check run_keep_table_two_hours {[resume_step timed $input $library] eq "kept" && [lindex [resume_lines] end] eq "timed 7200.0 2 kept"}

# RUN FOLDER
# The result folder and the rounds' table go, the steps stay.
foreach folder {final round1/engine round1/apply} {
  file mkdir [file join $resume_out $folder]
}
resume_write [file join $resume_out final eco.def] "def\n"
resume_write [file join $resume_out rounds.txt] "# round\n"
resume_write [file join $resume_out round1 engine changes.eco] "list\n"
resume_write [file join $resume_out round1 apply eco.odb] "odb\n"
keep_check run_keep_folder_prepare {[resume_prepare] eq "ok"}
keep_check run_keep_folder_final_gone {![file exists [file join $resume_out final]]}
keep_check run_keep_folder_rounds_gone {![file exists [file join $resume_out rounds.txt]]}
keep_check run_keep_folder_rounds_kept {[file isfile [file join $resume_out round1 engine changes.eco]] && [file isfile [file join $resume_out round1 apply eco.odb]]}
keep_check run_keep_folder_records_kept {[file isfile [file join $resume_out steps plain.inputs]] && [file isfile [file join $resume_out plain.time]]}
keep_check run_keep_folder_outputs_kept {[resume_result plain] eq "input of plain\n"}
keep_check run_keep_folder_table_new {[resume_lines] eq {}}
keep_check run_keep_folder_step_kept {[resume_step plain {*}[lrange [resume_inputs plain] 0 1]] eq "kept"}

# PROGRAM AND CODE
lassign [resume_inputs code] input library
keep_check run_keep_code_first {[resume_step code $input $library] eq "ran"}
resume_write $resume_program "[eco::read_text $resume_program]# second version\n"
keep_check run_keep_code_program {[resume_step code $input $library] eq "ran"}
resume_write [file join $resume_code tcl eco layer.tcl] "proc layer {} { return 2 }\n"
keep_check run_keep_code_tcl {[resume_step code $input $library] eq "ran"}
# Scripts that are not on the step's command line only drive runs.
resume_write [file join $resume_code scripts eco tool] "#!/bin/sh\necho tool 2\n"
keep_check run_keep_code_scripts {[resume_step code $input $library] eq "kept"}
resume_write [file join $resume_code scripts eco helper] "#!/bin/sh\n"
keep_check run_keep_code_scripts_added {[resume_step code $input $library] eq "kept"}
keep_check run_keep_code_then_kept {[resume_step code $input $library] eq "kept"}

# An emptied folder starts afresh.
file delete -force $resume_out
file mkdir $resume_out
keep_check run_keep_empty_prepare {[resume_prepare] eq "ok" && [resume_lines] eq {}}
keep_check run_keep_empty_runs {[resume_step plain {*}[lrange [resume_inputs plain] 0 1]] eq "ran"}

proc eco::note { message } $resume_note
set eco::root $resume_root
