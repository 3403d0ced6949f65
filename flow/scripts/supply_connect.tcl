# Supply pins of new cells

# Connect the buffers that timing-driven placement kept
global_connect
