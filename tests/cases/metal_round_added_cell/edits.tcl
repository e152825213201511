# The change goes in as usual, and one new buffer is placed beside it.
source [file join [pwd] eco metal.tcl]
set case_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] metal_case_buffer]
$case_buffer setLocation {*}[[$block findInst u_seq/_1194_] getLocation]
$case_buffer setPlacementStatus PLACED
