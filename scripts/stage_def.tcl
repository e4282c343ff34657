# Write a stage checkpoint of the layout flow as DEF, for scripts that read DEF
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
