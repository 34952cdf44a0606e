source flow/setup.tcl

# slow and fast corners, the SRAMs' own view in both
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set ::clock_tree_built 1
read_constraints

# database, DEF and netlist, all written ahead of extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
save_stage
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog -remove_cells $filler_cells $final_dir/$level.v

# parasitics for the views and the top's flat timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef

report_stage_timing
foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    report_clock_skew -scenes $scene
}
report_design_area

# GDS: the DEF streamed with the platform's layer map, each standard cell kept as an instance of its own
# layout. The technology file names its LEF relative to the DEF's folder, so the LEFs are given here
# with full paths, or the stream would lose its vias. The SRAMs have no layout and stay empty cells.
# Pin shapes are copied onto the drawn metal, so that the top's wires meet metal wherever they end on a pin.
set stream {
import re
import sys
import klayout.db as db

technology_file, def_file, gds_file, top_name, lef_files, cell_gds_files, empty_allowed = sys.argv[1:8]
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for cell_gds in cell_gds_files.split():
    layout.read(cell_gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result_top = result.cell(top_name)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
missing = [name for name in empty if not re.fullmatch(empty_allowed, name)]
print("cells without layout, kept as black boxes: " + " ".join(sorted(empty)))
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

for metal_layer in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pins = result.find_layer(metal_layer, 251)
    if pins is not None:
        result_top.shapes(result.layer(metal_layer, 0)).insert(result_top.shapes(pins))

result.write(gds_file)
print("wrote " + gds_file)
}
set lef_files [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
set cell_gds_files [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_*.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds]
puts [exec $::env(PYTHON_EXE) - $::env(PLATFORM_DIR)/KLayout/asap7.lyt $final_dir/$level.def $final_dir/$level.gds \
    $level $lef_files $cell_gds_files {fake(ram|regfile).*} << $stream 2>@1]
