# slow and fast corners, the SRAMs' own view in both
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
