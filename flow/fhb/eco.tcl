# ECO steps of fhb on the routed database; none so far
