# layout picture with the cells coloured by top-level unit:
# make picture PICTURE_DEF=... PICTURE_OUT=...

PICTURE_DEF ?= $(BUILD)/layout/$(TOP).def
PICTURE_LEF ?= $(PLATFORM_OUT)/lef
PICTURE_OUT ?= $(BUILD)/layout/$(TOP)_units.png
PICTURE_LARGE ?= $(PICTURE_OUT:.png=_large.png)

.PHONY: picture

picture:
	python3 scripts/layout_picture.py --def $(PICTURE_DEF) --lef-dir $(PICTURE_LEF) \
	  --out $(PICTURE_OUT) $(if $(PICTURE_LARGE),--large $(PICTURE_LARGE))
