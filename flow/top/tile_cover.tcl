# ===========================================================================
# tile_cover.tcl : legalizer reads each tile as its L
# ===========================================================================

# The legalizer takes a block as its box and keeps every cell out of the
# tiles' notches, which hold the cavities' rows. While it runs, the tile is
# a cover cell: the rows cut by the tiles' L then bound the legal sites, and
# the class is restored as soon as the command returns. The tree builder and
# the router see the tile as a block throughout.
if {[info commands ::tile_cover_detailed_placement] eq ""} {
  foreach command {detailed_placement improve_placement optimize_mirroring check_placement filler_placement} {
    rename ::$command ::tile_cover_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set master [[ord::get_db] findMaster acq_tile]
      $master setType COVER
      set code [catch {uplevel 1 [list ::tile_cover_COMMAND {*}$args]} result options]
      $master setType BLOCK
      return -options $options $result
    }]
  }
}
