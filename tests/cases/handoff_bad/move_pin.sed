# Move the pin init_done from the spine-facing edge to the west edge
/^  PIN init_done$/,/^  END init_done$/s/^\( *RECT \).*;$/\1 0 50 0.084 50.024 ;/
