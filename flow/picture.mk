# Layout pictures, included by the top Makefile

# picture for the README, drawn by OpenROAD from the final DEF
layout-picture: doc/layout.png

# The routed picture holds some 80,000 blended colours and 400 KB. A palette
# of 256 looks the same at this width and takes about a third of that.
doc/layout.png: $(final_dir)/$(DESIGN_NAME).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$(final_dir)/layout.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl
	magick $(final_dir)/layout.png -colors 256 PNG8:$@
