# ECO budgets
# These entries come ahead of the base limits, so that they bind on the ports that they name.

# west: selection bitmap, 650 ps after the ECO
[[timing.port]]
name = ["sel_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# east: values to the result writer, 500 ps after the ECO
[[timing.port]]
name = ["val_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# instances added, resized or moved, at most 4% of the base
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_resized + cells_moved) * 100.0 / placed_cells"
max = 4.0
