# Run by OpenROAD with QT_QPA_PLATFORM=offscreen: PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 500 $::env(PICTURE_PNG)
