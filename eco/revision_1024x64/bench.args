+revision=41
