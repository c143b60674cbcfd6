# dsctx routing settings, on top of the back-end settings

include $(DSCTX_ROOT)/flow/backend.mk
