# The partition's timing views are written without this file, because a
# timing model counts the port driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
