# CHECKS AND HAND-OFF OF RELEASE 2.1
