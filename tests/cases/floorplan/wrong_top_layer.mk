include $(RTE_ROOT)/flow/rte_slice/config.mk

export MAX_ROUTING_LAYER = M7
