read_db $::env(BUILD)/$::env(PICTURE_STAGE).odb
write_def $::env(BUILD)/$::env(PICTURE_STAGE).def
