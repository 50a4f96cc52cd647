# DEF of a stage's database, for sign-off and for other tools

read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb
write_def $::env(DEF_OUT)
