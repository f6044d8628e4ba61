# Bluster-GSOB build

.DEFAULT_GOAL := all

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)
