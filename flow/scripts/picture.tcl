# Layout picture

# Read the kit and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Write the picture
# The resolution is in um per pixel, so a slice comes out at about 300 by 600 pixels.
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
