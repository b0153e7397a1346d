# the small layout picture in runs/, from the stitched stage's picture (needs python3 with pillow)
.PHONY: picture
picture:
	python3 scripts/small_picture.py $(PD)/images/3_stitch.png runs/skien_srr_placed.png
