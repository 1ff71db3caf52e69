# The partition's final views, from its closure round, for the top's closure
# round and the stages after it: CLOSE_VIEWS names their folder, and
# ABSTRACTS is then empty, so that flow/libs.tcl reads none of the first ones.
if {[info exists ::env(CLOSE_VIEWS)] && $::env(CLOSE_VIEWS) ne ""} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(CLOSE_VIEWS)/tile_labeler_$corner.lib
  }
}
