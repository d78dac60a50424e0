# The top's die 1.42 times as wide as it is tall, as with the front end of R18 at 46.6 um wide.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.42 * [$die dy])}] [$die yMax]]
