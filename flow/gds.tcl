# Stream-out DEF

set build $::env(FLOW_BUILD)
set odb $build/final.odb
set def $build/final.def
set_thread_count $::env(GDS_THREADS)

# Keep a DEF that was written from this database, otherwise write it
if {[file exists $def] && [file mtime $def] >= [file mtime $odb]} {
    puts "gds: $def is as new as the database, kept"
} else {
    read_db $odb
    write_def $def
    puts "gds: wrote $def"
}
