# Foligno-MAA flow constraints: the functional mode with the test controls free

source $::env(MAA_ROOT)/constraints/func.sdc

# The flow releases the case analysis of func.sdc on both test controls, so that the resizer buffers their nets and the
# hold repair sees the shift paths. Sign-off holds them again in each of its two modes.
unset_case_analysis [get_ports {test_mode scan_en}]
