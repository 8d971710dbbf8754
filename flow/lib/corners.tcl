# Slow and fast corners in one session, so that repair sees setup and hold at
# once. The macros have typical views only, which serve both corners; a
# hardened partition brings its own fast view where the level has one.

proc read_both_corners {} {
  define_corners slow fast
  foreach lib [concat [stage_env LIBS_SS] [stage_env MACRO_LIBS] [optional_env BLOCK_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [stage_env LIBS_FF] [stage_env MACRO_LIBS] [optional_env BLOCK_LIBS_FAST]] {
    read_liberty -corner fast $lib
  }
}
