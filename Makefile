include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))
