# picture of the routed block for the documents: macros, cells by unit, clock trunks

PICTURE_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef fakeram7_256x32.lef)

.PHONY: readme-picture

# the copy in doc/images is renewed by hand from a release run
readme-picture: $(FLOW_BUILD)/reports/voxelizer.png

$(FLOW_BUILD)/reports/voxelizer.png: $(FLOW_BUILD)/final.def flow/readme_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/readme_picture.py $< $@ --lef $(PICTURE_LEF)

# the pin table of the integration notes (doc/pins.inc), renewed by hand from a release run:
#   make pin-table PIN_SOURCE="<run>, commit <hash>"
.PHONY: pin-table
PIN_SOURCE ?= $(FLOW_BUILD)/final.odb
pin-table: $(FLOW_BUILD)/final.odb flow/pin_table.tcl
	PIN_DB=$< PIN_OUT=doc/pins.inc PIN_SOURCE="$(PIN_SOURCE)" openroad -no_splash -exit flow/pin_table.tcl
