# Routed database of a damaged DEF, for the checks that read a database

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir [file dirname $::env(LAYOUT_DB)]
write_db $::env(LAYOUT_DB)
