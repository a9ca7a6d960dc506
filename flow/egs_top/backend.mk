include flow/egs_top/config.mk
include flow/lib/backend.mk

export BLOCK_SDC = flow/egs_top/flow.sdc
