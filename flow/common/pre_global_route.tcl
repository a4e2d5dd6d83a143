# CLOCK NETS WITHOUT THE TREE'S RULE
# The tree builder gives its nets a non-default rule of double spacing. With it the global router
# stops at once on the partition (GRT-0228, an edge used 40 times over its capacity); without it
# the same database routes with no overflow. The clock nets are routed with the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "global route: non-default rule taken off $cleared clock nets"
