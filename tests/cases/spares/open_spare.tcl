# one spare freed from its guard and lock, for the refused input of make spares-kept-bad
read_db $::env(DB_IN)
set inst [[ord::get_db_block] findInst $::env(SPARE)]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
write_db $::env(DB_OUT)
