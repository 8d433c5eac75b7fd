# Net names and the instances with their pins' nets, of the routed database
# that the functional ECO starts from, for flow/eco_func_patch.py
read_db $::env(ECO_FUNC_NAMES_DB)
set block [ord::get_db_block]

set out [open $::env(ECO_FUNC_NAMES_DIR)/nets.txt w]
foreach net [$block getNets] {
  puts $out [$net getName]
}
close $out

set out [open $::env(ECO_FUNC_NAMES_DIR)/insts.txt w]
foreach inst [$block getInsts] {
  set line "[$inst getName]\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      append line "\t[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $out $line
}
close $out
