# Wire values for estimates before extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives the power layers no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# Repair keeps the flops in LVT and leaves out the cells that synthesis also avoids.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
