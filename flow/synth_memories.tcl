# arrays become registers word by word before synthesis merges their ports
# into wide words, so that each register keeps its name from the rtl
memory_collect
memory_map
