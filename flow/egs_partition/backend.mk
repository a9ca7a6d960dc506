include flow/egs_partition/config.mk
include flow/lib/backend.mk

export BLOCK_SDC = flow/egs_partition/flow.sdc
