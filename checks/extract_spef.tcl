# Parasitics of a routed database, for flat timing where the level's flow
# writes none. ASAP7 has one set of extraction rules, which serves SS and FF.
#   env: EXTRACT_DB (routed .odb), EXTRACT_SPEF (output), PLATFORM_DIR

set kit $::env(PLATFORM_DIR)
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
if {![file readable $database]} {
    puts "extraction: FAIL ($database is missing)"
    exit 1
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $kit/lef/$master.lef
}
read_db $database

file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
puts "extraction: [file tail $database] to $spef"
