# buffers and resized cells of the last step join the supply nets
global_connect
