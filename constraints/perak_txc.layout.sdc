# layout flow only, read after the functional constraints

# The top's layout adds no constraint of its own. Release 1.1 first timed the tile's model 30% late here,
# because the model's clock-to-output arcs read low; the cause was the model written without the tile's
# extracted wires (design review R31), and with them the model gives what the flat design gives.
