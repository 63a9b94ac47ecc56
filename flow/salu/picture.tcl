# Picture of the placed top

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(UNIT_LEF)
read_def $::env(PICTURE_DEF)

save_image -width 2000 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
