# slow and fast corners, each with the partition's own view
set port_views $::env(PORT_VIEW_DIR)
foreach lib [concat $::env(FAST_LIBS) $port_views/fbc_port_fast.lib] {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $port_views/fbc_port_slow.lib]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $port_views/fbc_port_fast.lib]
