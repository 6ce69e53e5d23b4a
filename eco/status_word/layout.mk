# LAYOUT OF RELEASE 2.1
