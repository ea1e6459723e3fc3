# planted fault: a starting utilization of 62%, not the specification's 58%
set target_utilization 0.62
