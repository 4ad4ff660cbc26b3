# The technology, cell and macro LEFs, for a session of a functional ECO that
# starts from a DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
