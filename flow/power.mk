# Release 1.2: release 1.1's function, synthesized with clock gates and laid
# out anew on the same outline and pins, in $(POWER_DIR)

POWER_DIR := $(BUILD)/power
include tools/power_synth.mk

# The whole flow runs again under $(POWER_DIR) with the settings of
# flow/power/settings.mk. The gated netlist is made here, so the inner make
# takes it as it stands.
power_make = $(MAKE) --no-print-directory BUILD=$(POWER_DIR) FLOW_VARIANT=power \
             SYNTH_NETLIST=$(POWER_SYNTH_NETLIST) -o $(POWER_SYNTH_NETLIST)

power_final_dir = $(POWER_DIR)/final

.PHONY: power-floorplan power-place power-cts power-groute power-route power-eco power-layout
power-floorplan power-place power-cts power-groute power-route power-eco: $(POWER_SYNTH_NETLIST)
	$(power_make) $(patsubst power-%,%,$@)

power-layout: $(POWER_SYNTH_NETLIST)
	$(power_make) final macro-views
