# port buffers and the placer's repair buffers join no supply until the connections are applied again
global_connect
