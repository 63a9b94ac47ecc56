# Picture of the routed partition

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Save a full picture and a small copy
save_image -width 2000 $::env(PICTURE_PNG)
set small [file rootname $::env(PICTURE_PNG)]_small.png
save_image -width 640 $small
puts "Picture: $::env(PICTURE_PNG), $small"
