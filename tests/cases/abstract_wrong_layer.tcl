# Top abstract checked against the partition's supply layer

source flow/common/abstract.tcl
read_db build/forestay_pim/results/ihp-sg13g2/forestay_pim/base/6_final.odb
file mkdir build/handoff_work/tests
write_level_abstract build/handoff_work/tests/wrong_layer.lef {} [top_supply_layer pim_branch]
