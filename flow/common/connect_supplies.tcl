# Supply connections after placement

# Connect new cells to the rails
# Port buffers and the placer's repair buffers arrive after the grid was
# built, so they are joined here by the grid's own global connection rules.
global_connect
