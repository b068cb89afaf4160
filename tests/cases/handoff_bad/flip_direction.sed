# Turn the output fill_done into an input
/pin("fill_done")/,/direction/s/direction : output;/direction : input;/
