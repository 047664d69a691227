# Layout pictures, included by the top Makefile

picture_dir   = $(BUILD)/pictures
picture_parts = $(addprefix $(picture_dir)/,floorplan.ppm floorplan.mvg clock_trees.ppm clock_trees.mvg)

LAYOUT_PICTURE ?= doc/layout.png
CLOCK_PICTURE  ?= doc/clock_trees.png

layout-picture: $(LAYOUT_PICTURE) $(CLOCK_PICTURE)

# cell shading and vector overlays from the final DEF
$(picture_parts) &: $(final_dir)/$(DESIGN_NAME).def flow/picture.py
	python3 flow/picture.py --def $< $(addprefix --lef ,$(lef_files)) --out $(picture_dir)

# The overlay is read as an MVG image, because ImageMagick's security policy
# may refuse -draw @file. At 640 pixels a row is less than a pixel high, so a
# slight blur evens out the row-by-row mix of logic and fill.
$(LAYOUT_PICTURE): $(picture_parts)
	magick $(picture_dir)/floorplan.ppm -blur 0x0.6 -background none mvg:$(picture_dir)/floorplan.mvg \
	  -composite -colors 256 PNG8:$@

$(CLOCK_PICTURE): $(picture_parts)
	magick $(picture_dir)/clock_trees.ppm -background none mvg:$(picture_dir)/clock_trees.mvg \
	  -composite -colors 256 PNG8:$@
