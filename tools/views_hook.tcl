# Timing model settings of the place-and-route tool

# Time the inputs of a cell one at a time, as the Liberty tables and sign-off's timer do. By default the
# tool counts two inputs that carry one signal, such as a multiplexer's select and its inverse, as
# switching together, and took up to 53 ps off a pixel_ready hold arc that sign-off reads from the table.
set_joint_inputs 0
