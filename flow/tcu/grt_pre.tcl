# The tree's nets carry a double-spacing rule. In the spine, global routing
# then drops the rule from one clock net after each round of its extra
# iterations and starts the round again, over some 500 clock nets. The
# rule is taken off every net before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 943 "Non-default rules taken off $cleared nets."
