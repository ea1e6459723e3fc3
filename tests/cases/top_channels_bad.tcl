# planted fault: channels of 11 um under a limit of 12 um, both over the specification's 10 um
set channel_width 11.0
set channel_limit 12.0
