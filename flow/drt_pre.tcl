# CLOCK TRUNK RULE ON M4 AND M5
# M4 and M5 take rectangles only. Trunk wires three tracks wide there left
# about 470 RECTONLY markers that the router could not mend (run base-5,
# after six iterations). The trunks are routed at the least width on M4 and
# M5, still at double spacing, and keep the wide rule on M6 and M7. Global
# routing has planned them at the wide rule on every layer.
set tech [ord::get_db_tech]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 939 "no clock_trunk rule in the database"
}
foreach name {M4 M5} {
  set layer [$tech findLayer $name]
  [$rule getLayerRule $layer] setWidth [$layer getWidth]
}
utl::info FLW 941 "Trunk rule at the least width on M4 and M5."
