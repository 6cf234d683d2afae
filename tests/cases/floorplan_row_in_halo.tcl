# A short row added against the east side of bank 3, inside its halo
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set bank [$block findInst {u_rob.g_bank\[3\].u_ram.u_macro}]
set site [[lindex [$block getRows] 0] getSite]
set box [$bank getBBox]
odb::dbRow_create $block halo_case $site [$box xMax] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
write_db $::env(CASE_OUTPUT)
