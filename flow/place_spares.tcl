source flow/setup.tcl

# the placement stage of flow/place.tcl with two steps added: the stitching's tie sweep passes over the revision
# ties, and spare groups go in after global placement, in no chain, to be legalized with the design
set file [open flow/place.tcl]
set script [read $file]
close $file

set spare_steps {
place_revision_ties
insert_spares
}

foreach {pattern steps} [list {(?n)^source flow/setup\.tcl\n} {} \
        {(?n)^(?=stitch_scan_chains\n)} "keep_revision_ties_in_sweep\n" \
        {(?n)^global_placement -incremental .*\n} "&$spare_steps" \
        {(?n)^write_db \$build_dir/place\.odb\n(.|\n)*} {}] {
    if {[regsub $pattern $script $steps script] != 1} {
        error "flow/place.tcl has no single match for $pattern"
    }
}

source flow/spares.tcl
set spare_table [read_spare_table flow/spares.tsv]
eval $script

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
