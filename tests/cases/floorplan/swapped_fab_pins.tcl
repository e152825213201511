read_db $::env(CASE_IN)
set block [ord::get_db_block]
# fab_in[3] and fab_in[4] trade places.
set first [lindex [[$block findBTerm {fab_in[3]}] getBPins] 0]
set second [lindex [[$block findBTerm {fab_in[4]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $second_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect
write_db $::env(CASE_OUT)
