source flow/setup.tcl
foreach script $final_scripts {
    source $script
}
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

foreach step $final_level_steps {
    $step
}
report_stage_timing
foreach scene {slow fast} {
    report_scene_slack $scene
    if {$final_scene_skew} {
        report_clock_skew -scenes $scene
    }
}
report_design_area

# GDS: the DEF streamed with the platform's layer map, each standard cell kept as an instance of its own layout,
# and the GDS of each partition merged into its instances. The partition's standard cells are the same cells as
# the top's, so those that the top has are emptied before the merge. Its other cells (its vias) take the
# partition's name as a prefix, because the top's vias of the same name need not have the same shapes.
# The SRAMs have no layout and stay empty cells. Pin shapes are copied onto the drawn metal, so that the top's
# wires meet metal wherever they end on a pin.
set stream {
import os
import re
import sys
import klayout.db as db

technology_file, def_file, gds_file, top_name, lef_files, cell_gds_files, partition_gds_files, empty_allowed = sys.argv[1:9]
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
standard_cells = set()
for cell_gds in cell_gds_files.split():
    library = db.Layout()
    library.read(cell_gds)
    standard_cells.update(cell.name for cell in library.each_cell())
    layout.read(cell_gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result_top = result.cell(top_name)

for partition_gds in partition_gds_files.split():
    partition = db.Layout()
    partition.read(partition_gds)
    partition_top = partition.top_cell()
    if result.cell(partition_top.name) is None:
        sys.exit("the top has no instance of " + partition_top.name)
    for cell in list(partition.each_cell()):
        if cell.cell_index() == partition_top.cell_index():
            continue
        if cell.name in standard_cells:
            if result.cell(cell.name) is not None:
                cell.clear()
        elif not re.fullmatch(empty_allowed, cell.name):
            cell.name = partition_top.name + "_" + cell.name
    merged_gds = gds_file + "." + partition_top.name + ".gds"
    partition.write(merged_gds)
    result.read(merged_gds)
    os.remove(merged_gds)
    print("merged " + partition_gds + " into " + partition_top.name)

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
# The technology file and the DEF reader take a relative LEF path from the DEF's folder, so every LEF is given
# with an absolute path, or the stream would lose its vias.
set lef_files [lmap file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $partition_lefs] {
    file normalize $file
}]
set cell_gds_files [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_*.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds]
set partition_gds_files [lmap file $partition_gds { file normalize $file }]
puts [exec $::env(PYTHON_EXE) - $::env(PLATFORM_DIR)/KLayout/asap7.lyt $final_dir/$level.def $final_dir/$level.gds \
    $level $lef_files $cell_gds_files $partition_gds_files {fake(ram|regfile).*} << $stream 2>@1]
